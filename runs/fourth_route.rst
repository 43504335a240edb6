Fourth and fifth routed runs: the core clock port, the test-enable slew and the tree's dummy loads
===================================================================================================

Both runs start from the placed database of the third routed run
(``third_route.rst``); the RTL and the placement did not change. They rerun
the tree, routing, the ECO stage and the views with the changes below. Every
stage ran on 8 threads.

What the third run left
-----------------------

Sign-off of the third run's ECO result failed routing, LVS and parasitics on
one open net, ``core_clk``, and the electrical slew check on 8 test-enable
pins (0.3255 ns at SS against 0.32 ns). The project's audit failed the
clock-layer rule with 942 trunk shapes off M5 and M6.

The open
   The port's shape was at x = 126.900 to 126.924 um on M5, centred on
   126.912 um. ``flow/hooks/pins.tcl`` places the clock pin on a multiple of
   the M5 pitch (48 nm), but the M5 tracks lie at 12 nm plus a multiple of
   48 nm, so no track passes through the pin's centre. The detailed router
   warned (``DRT-0422 No routing tracks pass through the center of Term
   core_clk``) and routed the net between its two loads only. The wire
   written for ``core_clk`` in the third run's ECO result, read from the
   database:

   .. code-block:: text

      bpin M5 126900 0 126924 96
      seg M6 95228 31040 115420 31072
      seg M5 115392 12996 115416 31068
      seg M5 95232 31044 95256 63864
      ... (no shape reaches x = 126.9 um)

The test-enable slew
   The clock gate copies share the gate's test enable. One ``scan_en``
   branch, driven by a ``BUFx10`` from placement repair, reached 73 pins
   over 86 x 56 um: 24 gate copies and 5 gates, 44 scan flops. The
   estimates before routing kept it under the limit; the extraction did
   not.

The clock-layer shapes by the nearest pin of their net (the audit now
prints this table):

.. code-block:: text

   BUFx16f_ASAP7_75t_L/A            139
   BUFx16f_ASAP7_75t_L/Y            131
   ICGx6p67DC_ASAP7_75t_L/CLK       113
   ICGx4_ASAP7_75t_L/CLK            112
   ICGx3_ASAP7_75t_L/CLK            94
   INVx1_ASAP7_75t_R/A              83
   ICGx5_ASAP7_75t_L/CLK            79
   CKINVDCx5p33_ASAP7_75t_L/A       59
   ...

193 of the 942 shapes lay nearest a dummy load (``clkload*``) of the tree
builder, which are ``INVx1`` and ``CKINVDCx*`` cells with no output. Each
one is a pin on a trunk net that the router reaches from M2 to M4.

Changes
-------

``flow/hooks/pins_inside.tcl``
   Before global and detailed routing, each signal pin shape is centred on
   the nearest track of its layer across the layer's direction, after being
   moved inside the die. Only ``core_clk`` moved (12 nm); the supply pins
   are left alone.

``CTS_ARGS`` in ``flow/backend.mk``
   ``-dont_use_dummy_load``: the tree builder adds no dummy loads.

``flow/eco.tcl``
   ``repair_design -slew_margin 5`` on the extracted parasitics ahead of
   timing repair (``ECO_SLEW_MARGIN``). On the third run's routed database
   it found 2 slew violations and inserted 3 buffers in 2 nets.

``scripts/audit_rules.tcl``
   Prints the clock-layer shapes by the nearest pin of their net. The
   counting is unchanged.

Fourth run, stopped in the ECO
------------------------------

The tree stage took 5.2 minutes and global routing had no overflow (25.7%
of the resources used). Detailed routing reached 0 violations in 35.5
minutes on 8 threads (18,453, 2,063, 1,164, 21, 3, 3, 0), and the router no
longer warned about ``core_clk``. The final report, each corner from its
own SPEF:

.. code-block:: text

   Final: slow  setup worst     21.5 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      4.5 ps  total       0.0 ps  failing endpoints 0

The audit stopped on the routed database, as it must when a clock net has
no wire:

.. code-block:: text

   audit: cannot run: clock net clknet_5_10__leaf_core_clk has no routed wire

The net's driver, ``clkbuf_5_10__f_core_clk``, had no load. The trunk split
(``clock_trunk_split.tcl``) had counted two SRAM clock buffers among the
net's 8 loads and kept the driver for the cluster that held them; the next
step of ``cts_post.tcl`` moves each SRAM buffer to the tree net that gives
its pin the planned lead, and both left. The run was stopped in the ECO.

With that net passed over in a scratch copy of the audit, the routed
database had 854 clock-layer shapes on 275 trunk nets (942 on 303 in the
third run):

.. code-block:: text

   BUFx16f_ASAP7_75t_L/A            175
   BUFx16f_ASAP7_75t_L/Y            165
   ICGx6p67DC_ASAP7_75t_L/CLK       136
   ICGx4_ASAP7_75t_L/CLK            117
   ICGx3_ASAP7_75t_L/CLK            86
   ICGx5_ASAP7_75t_L/CLK            86
   BUFx12f_ASAP7_75t_L/Y            41
   BUFx12f_ASAP7_75t_L/A            26
   ICGx2_ASAP7_75t_L/CLK            22

The dummy loads' shapes are gone, and the count at the other pins rose by
105: the router places these access shapes differently from run to run.

Further changes for the fifth run
   ``clock_trunk_split.tcl`` counts the SRAM clock buffers as no load, and
   ``cts_post.tcl`` removes any tree buffer left with no load after the
   SRAM buffers have moved, and so on up the tree (none in the fifth run).

Fifth run
---------

The tree stage took 5.3 minutes (17 trunk nets cut, 28 driver copies,
``Clock tree: 0 tree buffers with no load removed``), and global routing had
no overflow (25.7% used). Detailed routing reached 0 violations in 33.3
minutes on 8 threads (18,203, 1,880, 1,187, 32, 6, 5, 5, 0). The final
report, then the ECO (``repair_design`` found 2 slew violations and
inserted 4 buffers in 2 nets; 55 hold buffers; 61 new or resized cells,
122 nets routed again), each corner from its own SPEF:

.. code-block:: text

   Final: slow  setup worst     30.1 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      1.4 ps  total       0.0 ps  failing endpoints 0
   ECO: 2 clock gates made larger for clock slew
   ECO: 61 new or resized cells, 122 nets to route again
   Final: slow  setup worst     29.5 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      9.2 ps  total       0.0 ps  failing endpoints 0

Clock tree on the routed block
   The project's clock check on the ECO's extracted parasitics, no derates:

   .. code-block:: text

      clock_tree: core_clk at slow: 9760 sinks, 9742 registers and 18 pins of 10 macros
        insertion delay  min 216.3  mean 255.6  max 288.5 ps (limit 350)
        skew             72.1 ps (limit 80)
        macro clock pins 19.8 ps ahead of the register mean 255.6 ps (1.9 to 39.2)
      clock_tree: core_clk at fast: insertion delay min 125.8 mean 157.0 max 180.1 ps, skew 54.3 ps
      clock_tree: PASS at slow
      clock_tree: PASS at fast

   Against the third run, the mean insertion delay at SS rose from 227.2 to
   255.6 ps and the skew from 65.1 to 72.1 ps. At the tree stage the
   register mean at SS was 262.3 ps in the third run and 259.2 ps here, so
   the tree itself did not slow down. The third run's routed figures lacked
   the root wire: ``core_clk`` was open between its port and the root
   buffer, about 95 um away, and its partial parasitics left that wire out
   of the arrival times. That reading is the likely cause of most of the
   rise; it has not been measured apart from the dummy loads' removal. The
   SRAM leads rest on the typical-only SRAM views and are estimates.

Sign-off
   ``signoff run --record`` on the ECO's result first ran with the third
   run's pending rows (``build/signoff/full5``): every check passed, and
   routing, LVS, parasitics and electrical failed only on their pending
   rows (``nothing fails under the pending row ...: remove the row``). With
   those four rows removed (``build/signoff/full6``):

   .. code-block:: text

      PASS  parasitics   3 of 3 items passed, 134 s
      PASS  electrical   13 of 13 items passed, 135 s
      PASS  slack        36 of 36 items passed, 138 s
      PASS  lvs          7 of 7 items passed, 175 s
      PASS  routing      6 of 6 items passed, 944 s
      PASS  clocks       16 of 16 items passed, 952 s
      PASS  ir           2 of 2 items passed, 981 s
      PASS  drc          3 of 3 items passed, 1192 s
      SIGNOFF PASS hwamei_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Setup +29.5 ps at SS and hold +9.2 ps at FF; IR drop 2.05% (14.4 mV);
   power 67.9 mW at TT (1.37 mW leakage); cell area 7,561.7 um2. The deck
   ran on 52 of the die's 260 windows, and 22,712 markers lie in the 16
   rules that stock blocks break and are not judged. Power and IR drop rest
   on the typical-only SRAM views and are estimates.

Own checks
   Clock tree PASS at both corners, SLVT 6.56%, utilization 52.63% at the
   floorplan and 55.33% after routing, scan shift through 16 chains (longest
   650 flops) and both four-state simulations PASS. The audit fails on the
   clock-layer rule alone:

   .. code-block:: text

      audit: clock layers: 859 trunk shapes off M5/M6 outside via stacks, on 277 nets
      audit: clock-layer shapes by the nearest pin of their net:
        BUFx16f_ASAP7_75t_L/A            190
        BUFx16f_ASAP7_75t_L/Y            148
        ICGx6p67DC_ASAP7_75t_L/CLK       134
        ICGx4_ASAP7_75t_L/CLK            119
        ICGx5_ASAP7_75t_L/CLK            92
        ICGx3_ASAP7_75t_L/CLK            91
        BUFx12f_ASAP7_75t_L/Y            42
        BUFx12f_ASAP7_75t_L/A            26
        ICGx2_ASAP7_75t_L/CLK            17
        clock      class        M2      M3      M4      M5      M6      M7     total
        core_clk   trunk     140.8   468.6   511.0  2951.4  3042.8     0.4    7115.0
      audit: FAIL: padding 0, clock_layers 859, m7_reservation 0

The clock-layer rule
--------------------

A near look at one of the shapes at a clock gate: ``clknet_leaf_143_core_clk``
in the third run joins a ``BUFx16f`` leaf buffer to four ``ICGx4`` and
``ICGx3`` gates within 2 um of it, and the router drew it wholly on M2 to
M4, with no M5 at all. The audit counts such a net as trunk, since it
reaches no register clock pin directly: the clock gate is the last cell
above its flops. At a ``BUFx16f`` input of ``clknet_1_1_0_core_clk`` the router ran 1.95
um of M3 across the rows before it climbed to M5, outside its guides, which
held M5 and the lower layers only over the pin's own gcell.

One more trial, in a scratch session on the fifth run's ECO result: the
trunk nets' wires taken off, global routing again with the clock layers
set to M5 and M6, and detailed routing with the routing layers M5 and M6
and via access on M5 (``set_routing_layers``, ``detailed_route
-via_access_layer M5``). The router found no path to some pins, with the
other nets' wires in place:

.. code-block:: text

   Failed to find a path between pin u_feedback.g_bank\[1\].u_fold_bank.g_slot\[0\].u_cg_slot.u_icg_split4/CLK and source aps
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_47_core_clk in worker of routeBox ( 47880 111720 ) ( 51870 115710 ).

The trial was stopped there. A second trial routed the trunk alone with
the same layer setting, on the fifth run's globally routed database with
every other net held as a special net without guides: the router's first
pass ended with 184 connections it could not route (``DRT-0255``, the first
on ``clknet_leaf_0_core_clk`` at the west edge), and its pin access found no
valid via access point (``#instTermValidViaApCnt = 0``). So this router
does not reach the trunk's M1 pins by plain via stacks from M5 here. The
rule stays open in ``signoff/pending``. What was not tried: placing the
trunk's cells so that their pins lie under free M5 tracks, and a trunk
routed by a script of the project's own.
