Sixth routed run: the clock trunk routed alone in windows at its pins
=====================================================================

The run starts from the tree stage of the fifth run (``fourth_route.rst``);
the RTL, the placement and the tree did not change. Global routing, detailed
routing, the ECO stage and the views ran again with the changes below.
Every stage of the run ran on 8 threads; the scratch trials below ran on 6 or 7.

What the fifth run left
-----------------------

``signoff run`` passed, and the project's audit failed the clock-layer rule
with 859 trunk shapes off M5 and M6 on 277 of the 407 trunk nets. The router
reached the trunk's buffer and clock-gate pins through M2 to M4, off its
guides, with 140.8 um of trunk wire on M2, 468.6 on M3 and 511.0 on M4.
Of the 859 shapes, 613 were wires, most of them 0.5 to 2 um long and
within 0.5 um of a pin: jogs just longer than the 0.5 um that the audit
takes as a via stack. The other 246 were vias.

Changes
-------

``flow/hooks/trunk_route.tcl``, run by ``flow/trunk.tcl``
   The trunk is routed alone before the other nets, in a session of its own
   between the global and detailed routing stages. Every other signal net is made special for the
   pass, with its guides kept aside. M2 to M4 are blocked except for a
   window at each trunk pin, and for strips on M2 and M3 along the clock
   gates' M2 pin shapes; M7 is blocked. The detailed router routes the 407
   trunk nets (iterations 0 to 4). A trunk net that a marker names loses its
   wire and is routed with the other nets; the rest are held as special
   wires while the other nets are routed, and get their routed wires back
   in ``route_detail_post.tcl``. ``doc/spec.rst`` (Product rules) has the
   window rules.

``flow/hooks/route_post.tcl`` and ``flow/hooks/gate_slew.tcl``
   The clock gates, whose clock pins end the trunk, are sized for their
   flops' clock slew after global routing (64 ps at SS on the global-routing
   parasitics), before the trunk is routed to them. In this run:

   .. code-block:: text

      Clock gate u_queue.g_free\[155\].u_cg_free.u_icg: ICGx2 to ICGx3_ASAP7_75t_L, clock slew 66.8 to 48.0 ps
      Clock gate u_queue.g_next\[160\].u_cg_next.u_icg: ICGx3 to ICGx4_ASAP7_75t_L, clock slew 65.0 to 51.7 ps
      Clock gates: 2 made larger for clock slew

``flow/eco.tcl``
   The trunk's nets are ``dont_touch``. The ECO no longer sizes clock gates:
   it lists the gates over 70 ps.

Trials of the trunk pass
------------------------

Each trial ran the pass on the fifth run's globally routed database, in a
scratch session or in the flow, and was read from the router's marker
report. The figures are the router's marker counts by iteration.

Window of 0.44 um around the middle of the pin's longest shape
   1,183, 85, 76, 50, 50 markers. The window of a ``BUFx16f`` input ended
   5 nm inside the pin's right edge, so the blockage overlapped the pin
   (shorts on M2 at the window's edge). At iteration 6 (large tiles) the
   router's memory grew to 46 GB and the kernel ended it.

Window that holds the pin with one M2 pitch of margin
   1,199, 121, 83, 65, 65. The markers lay at the clock-gate clock pins:
   M4 spacing and end-of-line rules against the blockage edges, M5 shorts
   against the power straps, whose spacing is 72 nm (the spacing table for
   120 nm wide metal) and not the 24 nm first counted, and the 2.12 um M2
   pins of ``ICGx6p67DC`` under the M2 blockage. The flow run of this trial
   was ended by the kernel at iteration 5 (large tiles), with 32 GB in use.

Strips on M2 along M2 pin shapes; free M5 tracks counted with the straps'
72 nm and one M4 pitch inside the window's sides; 0 to 4 iterations
   1,027, 95, 59, 33, 33. 37 clock-gate windows had fewer than two free M5
   tracks, since the window was held around the whole M2 pin; after that,
   the window only holds a part of the M2 pin and slides along it, and no
   window has fewer than two.

Strips on M3 too, M2 open
   825, 99, 47, 20, 20. After iteration 0 of a scratch copy, 44 trunk wires
   on M2 were longer than 0.5 um: with M2 open the router runs the trunk
   along M2 to other pins' windows. M2 is blocked again.

Router stop when it writes the access points back
   Every pass with the other nets special ended in a crash in
   ``dbITerm::setAccessPoint`` or in ``[ERROR DRT-0300] Preferred access
   point is not found`` after routing, with or without the blockages. With
   ``-no_pin_access`` the router takes the access points that ``pin_access``
   wrote in the global routing stage and the pass ends normally. A scratch
   run of the main routing with the 239 held trunk nets special, and its own
   pin access, ended its first iteration without that fault.

Pass and main routing in one session
   With the pass in the detailed routing stage's own session (the first
   flow run that got through the pass: 990, 84, 42, 18, 18 markers, 14 nets
   left to the main routing, 393 held), the main routing stopped on the
   other nets' restored guides (``[ERROR DRT-0218] Guide is not connected
   to design``, 1,002 times). The scratch run above had read the same kind
   of database from a file and did not stop.

Pass at the end of the global routing stage
   Moved into ``route_post.tcl``, the pass reached 0 markers (301, 9, 6, 0)
   and held all 407 nets, but a count of the held shapes found 828 off M5
   and M6 beyond the via stacks, among them M4 wires of up to 8 um: the
   router had not seen the blockages. ``pin_access`` runs at the start of
   that stage, and the router keeps the design that it first read for the
   rest of the session; the same explains the ``DRT-0218`` stop above,
   where the main routing used the design read by the pass, with the other
   nets special. That reading rests on these two runs, not on the router's
   source. The run was stopped in detailed routing.

Pass in a session of its own
   ``flow/trunk.tcl`` runs the pass on the globally routed database in an
   OpenROAD session of its own, started by ``make`` between the global and
   detailed routing stages, and writes the database back. The pass ran as
   in the detailed routing session (990, 84, 42, 18, 18 markers; 14 nets
   left to the main routing, 393 held). A count of the held shapes off M5
   and M6 beyond the via stacks found 22, on 7 nets: short M4 jogs between
   two M4-M5 vias more than 0.5 um from the net's own pins, inside another
   pin's window.

Main routing with the trunk held as special nets
   The main routing reached 0 violations (18,223, 1,334, 42, 3, 3, 0) in
   29.8 minutes and then crashed as it wrote the access points back:

   .. code-block:: text

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   A scratch run of one iteration on a database with 239 held nets had not
   crashed. So the trunk is no longer held in the main routing:
   ``route_detail_pre.tcl`` gives the trunk nets their routed wires back as
   regular wires before the router starts, and reads the global routing
   stage's guides again from ``route.guide`` (the pass had taken the trunk
   nets' guides away, and the flow's check for guides stopped the stage
   without them). The router may then rip a trunk net up to mend a marker;
   the audit counts what that costs. The ECO leaves the trunk's wires
   regular too, with its cells and nets ``dont_touch``.

Bad input for the pass's report reader: a report line that is neither a
marker, a source nor a box stops the flow (``FLW-975``), seen once on a
written case.

Run
---

Global routing: no overflow (25.74% of the resources used), 2 clock gates
made larger for clock slew (above). The trunk pass: 990, 84, 42, 18, 18
markers, 14 trunk nets left to the main routing (``clknet_2_2_0_core_clk``,
``clknet_4_7_0_core_clk``, ``clknet_5_24__leaf_core_clk`` and 11 leaf-buffer
nets), 393 held. Detailed routing, with the trunk as regular wires and the
guides read again: 18,389, 1,817, 1,022, 29, 0 violations in 37.1 minutes.

The audit on the routed database before the ECO (``6_1_fill.odb``):

.. code-block:: text

   audit: clock layers: 119 trunk shapes off M5/M6 outside via stacks, on 27 nets
   audit: clock-layer shapes by the nearest pin of their net:
     BUFx16f_ASAP7_75t_L/A            47
     BUFx16f_ASAP7_75t_L/Y            24
     BUFx12f_ASAP7_75t_L/Y            11
     BUFx12f_ASAP7_75t_L/A            10
     ICGx6p67DC_ASAP7_75t_L/CLK       9
     ICGx5_ASAP7_75t_L/CLK            8
     ICGx4_ASAP7_75t_L/CLK            5
     ICGx3_ASAP7_75t_L/CLK            3
     ICGx2_ASAP7_75t_L/CLK            2
     clock      class        M2      M3      M4      M5      M6      M7     total
     core_clk   trunk      24.5   152.9   136.3  3337.7  3670.5     0.0    7321.9
   audit: FAIL: padding 0, clock_layers 119, m7_reservation 0

Against the fifth run: 859 shapes on 277 nets down to 119 on 27, and trunk
wire off M5 and M6 from 1,120 um to 314 um. Of the 27 nets, 12 are among
the 14 that the pass left to the main routing (the three nearest the root
carry 47 shapes), 7 carry the M4 jogs counted after the pass, and 8 the main
routing changed near their pins (``clknet_0_core_clk``,
``clknet_1_0_0_core_clk``, ``clknet_1_1_0_core_clk``, ``core_clk_regs``,
``clknet_0_fab_clk_regs``, ``clknet_leaf_201_core_clk`` and two delay-buffer
nets); which of its rip-ups did that was not traced. So the rule is not met: the clock-layer row stays in
``signoff/pending`` with these figures.

The final report before the ECO, each corner from its own SPEF:

.. code-block:: text

   Final: slow  setup worst     36.8 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      2.8 ps  total       0.0 ps  failing endpoints 0

The first ECO attempt listed one gate over its limit and stopped in design
repair:

.. code-block:: text

   ECO: clock gate u_queue.g_free\[150\].u_cg_free.u_icg: clock slew 70.3 ps over 70 ps
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lookup.u_cg_sw_rdata_high.u_icg_split3/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net6268

It had set ``dont_touch`` on the trunk's cells as well, and the clock gates'
test-enable pins then could not be buffered. The ECO now leaves the cells
free and keeps ``dont_touch`` on the trunk's nets.

The ECO, with the trunk's nets ``dont_touch`` (1 clock gate over 70 ps
listed; 54 new or resized cells, 105 nets routed again, 236, 44, 32, 7, 7, 0
violations), then the final report, each corner from its own SPEF:

.. code-block:: text

   ECO: clock gate u_queue.g_free\[150\].u_cg_free.u_icg: clock slew 70.3 ps over 70 ps
   Final: slow  setup worst     36.9 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      9.2 ps  total       0.0 ps  failing endpoints 0

Own checks on the ECO result (``make own-checks``)
   Clock tree PASS at both corners (``core_clk`` at SS: insertion 216.9 to
   287.2 ps, mean 255.6 ps, skew 70.2 ps; at FF: 126.2 to 180.1 ps, skew
   53.9 ps), SLVT 6.57%, utilization 52.63% at the floorplan and 55.33%
   after routing, scan shift through 16 chains (longest 650 flops) and both
   four-state simulations PASS. The audit still fails on the clock-layer
   rule:

   .. code-block:: text

      audit: clock layers: 130 trunk shapes off M5/M6 outside via stacks, on 30 nets
        BUFx16f_ASAP7_75t_L/A            46
        BUFx16f_ASAP7_75t_L/Y            25
        BUFx12f_ASAP7_75t_L/Y            22
        BUFx12f_ASAP7_75t_L/A            10
        ICGx6p67DC_ASAP7_75t_L/CLK       9
        ICGx5_ASAP7_75t_L/CLK            8
        ICGx4_ASAP7_75t_L/CLK            5
        ICGx3_ASAP7_75t_L/CLK            3
        ICGx2_ASAP7_75t_L/CLK            2
        clock      class        M2      M3      M4      M5      M6      M7     total
        core_clk   trunk      27.7   171.7   146.9  3318.0  3658.4     0.0    7322.6
      audit: FAIL: padding 0, clock_layers 130, m7_reservation 0

   After the ECO the audit counts 130 shapes on 30 nets, against 119 on 27
   on the routed block before it. ``runs/route.png`` is drawn from this run's ECO GDS by
   ``flow/route_image.py``.

What is left of the rule
   The 14 nets that the pass could not finish within its five iterations,
   and the M4 jogs that the pass takes through other pins' windows. Not
   tried: the pass's later iterations, which need the router's large tiles
   and ran out of memory with these blockages; windows that belong to one
   net only, which the router's blockages cannot express; or routing the
   14 nets again in a second pass with the others held.

After the run, only the comments at the head of
``flow/hooks/trunk_route.tcl`` were brought up to date with the hold
described above; a later ``make`` reruns global routing and the pass for
that change of content.

Sign-off
   ``signoff run --record`` on the ECO's result (``build/signoff/full7``):

   .. code-block:: text

      PASS  slack        36 of 36 items passed, 120 s
      PASS  lvs          7 of 7 items passed, 139 s
      PASS  clocks       16 of 16 items passed, 785 s
      PASS  routing      6 of 6 items passed, 971 s
      PASS  drc          3 of 3 items passed, 1077 s
      PASS  ir           2 of 2 items passed, 1136 s
      PASS  mutants      2 of 2 items passed, 1159 s
      SIGNOFF PASS hwamei_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Setup +36.9 ps at SS and hold +8.1 ps at FF; IR drop 2.05% (14.4 mV);
   power 67.9 mW at TT (1.37 mW leakage); cell area 7,561.4 um2; coverage
   99.7% of lines and 99.6% of branches; mutants 28 of 30 and 19 of 20
   (survivors 22, 27 and 107, as before). Power and IR drop rest on the
   typical-only SRAM views and are estimates. The clock gate listed at
   70.3 ps at SS passed sign-off's clock slew check at TT: the worst clock
   pin, at its flops, reads 46.7 ps against 60 ps.
