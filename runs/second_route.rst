Second routed run, the ECO and the sign-off
===========================================

This run starts from synthesis of the RTL proposed for freeze (the selector's
stage arrays packed) with every fix of the first routed run
(``first_route.rst``). Routing ran on 8 threads. The hand-off is the result
of the ECO stage that follows it.

Outline and tree
----------------

The new netlist gave the same die as before:

.. code-block:: text

   Outline: cells 6918.5 um2 as scan flops, macros 5056.1 um2
   Outline: die 190.350 x 126.900 um, core 2.160 2.160 188.190 124.740, utilization 52.51%
   Clock gates: 452 copies added, sizes ICGx4_ASAP7_75t_L 679 ICGx5_ASAP7_75t_L 291 ICGx3_ASAP7_75t_L 54 ICGx2_ASAP7_75t_L 23
   Clock tree: 5 SRAM clock buffers resized
   Clock tree at slow: register mean 267.1 ps, SRAM clock pins 24.7 to 41.6 ps ahead
   [INFO RSZ-0032] Inserted 1292 hold buffers.

Scan tail fault
---------------

The first attempt of this run reported -74.7 ps of setup and -99.9 ps of
hold after the tree, on paths from ``u_ahb.hreadyout`` (``fab_clk``) into
``u_csr`` words (``core_clk``). The synthesized netlist has no such path.
When the chains were stitched again, the hook moved the input of the buffer
that led from the old last flop of chain 15 (``u_ahb.br_wdata[12]``) to
``scan_out[15]``. That buffer also drove eight functional loads, which then
hung on ``hreadyout``. The hook now moves only the part of the path that
serves the port alone, and the run was started again from the tree. In the
first routed run the path to each ``scan_out`` had served the port alone, and
equivalence had passed. The scan shift check and equivalence both judge this
now.

Routing
-------

Global routing had no overflow. Repair kept setup at +20.3 ps, against the
new margin of 20 ps, and hold at +10.0 ps. Detailed routing converged to one
marker and stayed there for 40 iterations, in 32 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17715.
   [INFO DRT-0199]   Number of violations = 1990.
   [INFO DRT-0199]   Number of violations = 1103.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Lef58EolKeepOut
     srcs: net:enq_word\[146\] net:u_queue.u_store_ram_0_2.rd_data\[46\]
     bbox = (168.1890, 8.8560) - (168.1890, 8.8800) on Layer M4

The final report, each corner from its own SPEF:

.. code-block:: text

   Final: slow  setup worst     20.8 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      3.5 ps  total       0.0 ps  failing endpoints 0

The 20 ps margin held through detailed routing, which lost nothing this
time.

Clock tree on the routed block
------------------------------

The project's clock check on the extracted parasitics, without derates:

.. code-block:: text

   clock_tree: core_clk at slow: insertion delay min 211.9 mean 253.0 max 298.3 ps, skew 86.4 ps (limit 80)
     macro clock pins 32.5 ps ahead of the register mean 253.1 ps (12.2 to 41.2)
   clock_tree: core_clk at fast: insertion delay min 124.8 mean 154.9 max 196.2 ps, skew 71.4 ps

Insertion delay is met at both corners. Skew misses by 6.4 ps at SS. The
earliest sinks are SRAM clock pins that lead by up to 41 ps, and the latest
are flops behind ``ICGx5`` copies of the ingress skid and selector gates,
whose own clock inputs are late on the tree. Two trims were tried on this
database and dropped. Making the late gates larger (up to ``ICGx8DC``) moved
their flops by a few picoseconds at most, because the lateness is at the
gates' inputs. A ``BUFx2`` in series with the leading SRAM pins delayed them
by about 30 ps, past the target on the other side, so none was kept.

ECO
---

The ECO stage (``make eco``, ``flow/eco.tcl``) reads each corner's SPEF,
repairs hold to the 10 ps margin, and routes again the nets of the router's
marker. Its first attempt stopped ten minutes into detailed routing:

.. code-block:: text

   ECO: 1 router markers left by detailed routing
   ECO: 73 new or resized cells, 148 nets to route again
   [ERROR DRT-1231] Pin u_feedback.g_bank\[1\].u_fold_bank.g_slot\[3\].entry\[16\]$_DFF_P_/SE does not have access point

That pin is on a branch of ``scan_en`` that the ECO had not touched, beside
a new hold buffer. The ECO now catches DRT-1231, routes the nets of the
named pins again as well, and runs the router again. The second attempt
converged to no violation. Sign-off then read this result:

.. code-block:: text

   Final: slow  setup worst     20.8 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      9.8 ps  total       0.0 ps  failing endpoints 0
   fail slew/func/TT: 68.883 ps (at most 60), u_queue.g_next[135].next_entry[3]$_DFF_P_/CLK; 17 of 9832 pins over
   figures: ... setup_slack_ns=0.020774 hold_slack_ns=0.009199 ... power_mw=66.91

Every other check passed, the deck with no marker outside the 16 rules that
stock blocks break too (on the 52 of 260 windows that it ran), equivalence
with the synthesized netlist, and the comparison with the RTL, where every
register now matched and three compare points (``u_select.term_class[2]``
and its copies down the pipeline) rest on 20,000 random cycles.

The clock pins over 60 ps at TT sit behind ``ICGx4`` gates of the free list
and next pointers whose flops are spread along a row. The ECO now makes each
clock gate larger until the slew at its flops is at most 70 ps at SS
(``ECO_CLOCK_SLEW``), since these gates' slews at SS were 1.24 times those
at TT. On this database that changed 13 gates, to ``ICGx5`` and
``ICGx6p67DC``, and brought their worst slew at SS to 60.7 to 66.4 ps.

The ECO was run again from the routed database with that step. The router
stopped on the same ``scan_en`` pin, went on after routing its net again and
converged to no violation:

.. code-block:: text

   ECO: 13 clock gates made larger for clock slew
   ECO: 87 new or resized cells, 196 nets to route again
   ECO: net6286 routed again for pin u_feedback.g_bank\[1\].u_fold_bank.g_slot\[3\].entry\[16\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 0.
   Final: slow  setup worst     20.8 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      9.8 ps  total       0.0 ps  failing endpoints 0

Hand-off and own checks
-----------------------

``make views`` wrote the Liberty views at SS and FF, each in a session of
its own, and the LEF abstract, whose 112 M7 shapes leave every reserved
track free (review case S5). The project's own checks on the ECO's result:

.. code-block:: text

   audit: FAIL: padding 0, clock_layers 752, m7_reservation 0
   clock_tree: core_clk at slow: insertion delay min 211.9 mean 252.9 max 298.1 ps, skew 86.2 ps (limit 80)
   clock_tree: core_clk at fast: insertion delay min 124.7 mean 154.8 max 196.1 ps, skew 71.3 ps
   vt_share: PASS: SLVT is 6.60% of the standard cells (limit 28%)
   utilization: 54.65% (target 52%)
   scan_shift: PASS: 16 chains shift, longest 650 flops
   xprop: PASS: no control output is unknown after the minimum resets

Clock wire length by layer (um), from the audit:

.. list-table::
   :header-rows: 1

   * - Clock
     - Class
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - ``core_clk``
     - trunk
     - 200.1
     - 392.3
     - 387.4
     - 2761.6
     - 2786.1
     - 1.2
     - 6528.8
   * - ``core_clk``
     - leaf
     - 8642.2
     - 13410.2
     - 6205.5
     - 424.8
     - 3231.4
     - 0.0
     - 31914.2
   * - ``fab_clk``
     - trunk
     - 3.3
     - 2.3
     - 1.9
     - 102.6
     - 26.2
     - 0.0
     - 136.3
   * - ``fab_clk``
     - leaf
     - 44.2
     - 54.9
     - 1.8
     - 0.0
     - 0.0
     - 0.0
     - 101.0

The make target of the clock check first stopped after the failing slow
corner and left the fast one out. It now runs both corners and fails with
the worse status, and the fast figures above come from it.

Sign-off of the hand-off
------------------------

``signoff run --record`` on the ECO's result passed every check but one:

.. code-block:: text

   fail slew/func/TT: 92.337 ps (at most 60), u_queue.g_next[155].next_entry[2]$_DFF_P_/CLK; 8 of 9832 pins over

The gates that the ECO made larger still miss. ``u_queue.g_next[155]`` is an
``ICGx6p67DC`` at (150.6, 103.4) um, and its eight flops lie between x 150.4
and 185.9 um and y 108.5 and 123.4 um. Gates with no more than 12 flops are
not split, and the hook leaves them where placement put them, near their
enable logic. The fix is in the clock tree hook: place every gate at its
flops' centre and split a gate whose flops spread wide. It needs a new run
from the clock tree, which this session did not start.

Not checked here
----------------

Timing on the SRAM pins and the SRAM power rest on their typical-only views,
so those figures are estimates. The deck ran on 52 of the die's 260 windows.
The fix for the skew at SS and for the trunk shapes off M5 and M6 is open.
