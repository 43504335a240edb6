Runs
====

Each row is one run of the flow on the committed scripts of its time. WNS and
TNS are setup at SS, 0.63 V, 100 C in ``func`` with 5% derates (10% on the
typical-only SRAM views, so every figure on an SRAM path is an estimate), at
a core period of 1176 ps for ``hwamei_voq`` and 1052 ps for the grade
``hwamei_voq_950``.
Placement figures use placement parasitics and ideal clocks. Hold is at FF
once the tree is built. A record of each run that decided something is in the
file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``NUM_TC`` 8, kit adder map
     - Detailed placement
     - -269.9
     - -3,616
     - not run
     - not run
     - not run
     - 7,775
     - ``placement_adders.rst``
   * - ``NUM_TC`` 8, no adder map, derated
     - Detailed placement
     - +97.9
     - 0
     - not run
     - not run
     - not run
     - 8,004
     - ``placement_adders.rst``
   * - ``NUM_TC`` 4, no adder map, derated
     - Detailed placement
     - +122.7
     - 0
     - not run
     - not run
     - not run
     - 6,989
     - ``placement_adders.rst``
   * - ``NUM_TC`` 4, every cell padded in global placement
     - Detailed placement
     - +66.4
     - 0
     - not run
     - not run
     - not run
     - 6,980
     - ``placement_adders.rst``
   * - Clock tree trials, ``BUFx24`` and ``BUFx12f``/``BUFx16f`` trunks
     - Clock tree and repair
     - +0.3 after repair
     - 0
     - +10.0 on the SRAM inputs
     - not run
     - not run
     - hold buffers 4.9% of the cell area
     - ``clock_tree.rst``
   * - First route (``base``)
     - Detailed routing, stopped at 70% of the first pass by DRT-0255 on ``core_clk``
     - not reported
     - not reported
     - not reported
     - 0
     - 7,765 at 60% of the first pass
     - not reported
     - none yet; the pin shapes across the die edge were moved inside it
   * - Second route (``base``)
     - Detailed routing, first pass done with 19,786 violations, optimization under way when this table was written
     - +0.1 after repair at global route
     - 0
     - +10.0 at global route
     - 0
     - 19,786 after the first pass, 2,380 after the first optimization iteration
     - not reported
     - none; the run was stopped when its session ended
   * - Clock tree variant ``tree2``
     - Global routing, stopped by GRT-0116 with 219 overflows (172 on M6)
     - not reported
     - not reported
     - not reported
     - 219
     - not run
     - not reported
     - none yet
   * - Scan chains stitched again by leaf net after the tree
     - Clock tree and repair
     - +0.4 after repair
     - 0
     - +5.3 after legalization; 2,537 hold buffers
     - not run
     - not run
     - not reported
     - ``clock_tree.rst``
   * - Clock gates split to 12 flops, tree to the gates
     - Clock tree and repair
     - +8.2 after repair
     - 0
     - +9.4 after legalization; 1,291 hold buffers
     - not run
     - not run
     - not reported
     - ``clock_tree.rst``
   * - First routed run (``base``, commit ``c67b24b``)
     - Final report and GDS, then ``signoff run``
     - -15.8
     - -167.4
     - +2.6
     - 0
     - 0 router violations; 5 deck markers (V7.M7.EN.1)
     - 7,501 (standard cells and taps)
     - ``first_route.rst``
   * - Second routed run (``base``, commit ``3689473``)
     - Final report and GDS
     - +20.8
     - 0
     - +3.5
     - 0
     - 1 router marker (Lef58EolKeepOut on M4)
     - 7,543 (standard cells and taps)
     - ``second_route.rst``
   * - ECO on the second run, hold repair and the marker's nets (``eco``, commit ``7033088``)
     - ECO, final report, GDS, views and ``signoff run``
     - +20.8
     - 0
     - +9.2 (sign-off)
     - 0
     - 0 router violations; 0 deck markers outside the stock rules
     - 7,405 (sign-off's ``cell_area_um2``)
     - ``second_route.rst``
   * - ECO again with larger clock gates for clock slew (``eco``, commit ``eca7c4e``)
     - ECO, final report, GDS, views and ``signoff run --record``
     - +20.8
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 router violations; 0 deck markers outside the stock rules
     - 7,407 (sign-off's ``cell_area_um2``)
     - ``second_route.rst``
   * - Third run: tree rebuilt (gates at their flops' centre, trunk nets cut by reach, gates sized against the tree), commit ``a2aa3b5``
     - Tree, routing, ECO, final report, GDS, views and ``signoff run --record``
     - +21.4
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router violations; 0 deck markers outside the stock rules; ``core_clk`` open at its port (sign-off routing and LVS)
     - 7,619 (sign-off's ``cell_area_um2``)
     - ``third_route.rst``
   * - Fourth run: ``core_clk`` pin on an M5 track, no dummy loads in the tree, ECO slew repair (the hooks of commit ``d972556`` without its trunk-split fix)
     - Tree, routing and final report; stopped in the ECO (a tree buffer left with no load)
     - +21.5
     - 0
     - +4.5
     - 0
     - 0 router violations
     - not measured
     - ``fourth_route.rst``
   * - Fifth run: as the fourth, with the trunk split fixed, commit ``d972556``
     - Tree, routing, ECO, final report, GDS, views and ``signoff run --record``
     - +29.5
     - 0
     - +9.2 (sign-off)
     - 0
     - 0 router violations; 0 deck markers outside the stock rules; ``SIGNOFF PASS``
     - 7,562 (sign-off's ``cell_area_um2``)
     - ``fourth_route.rst``
   * - Sixth run: the clock trunk routed alone in windows at its pins before the other nets (``flow/trunk.tcl``), from the fifth run's tree
     - Global routing, trunk pass, routing, ECO, final report, GDS, views and ``signoff run --record``
     - +36.9
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 router violations; 0 deck markers outside the stock rules; ``SIGNOFF PASS``; audit clock layers 130 shapes on 30 nets
     - 7,561 (sign-off's ``cell_area_um2``)
     - ``sixth_route.rst``
   * - Seventh run: the sixth run's flow, then the trunk repair after the ECO (``flow/trunk_repair.tcl``, ``flow/trunk_reroute.tcl``, ``flow/trunk_check.tcl``)
     - Global routing, trunk pass, routing, ECO, trunk repair, final report, GDS, views and ``signoff run --record``
     - +36.9
     - 0
     - +5.0 (sign-off)
     - 0
     - 4 router errors and 2 deck markers at one place (sign-off routing and DRC, in ``signoff/pending``); audit clock layers 0
     - 7,561 (sign-off's ``cell_area_um2``)
     - ``seventh_route.rst``
   * - Eighth run: the seventh run's flow with the router's check in rounds and keep-out boxes at its markers (commit ``be52753``), ``make eco`` from the committed files
     - ECO, trunk repair, check rounds, final report, GDS, views and ``signoff run --record``
     - +36.9
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router violations; 0 deck markers outside the stock rules; ``SIGNOFF PASS``; audit clock layers 0
     - 7,561 (sign-off's ``cell_area_um2``)
     - ``eighth_route.rst``
   * - Closure run, fresh clone of ``d7c91e9``: AHB reset fix, five-deep fold FIFOs, frozen outline in the config, ``make views``
     - Synthesis to the views, then ``signoff run`` (stopped after LVS)
     - +42.5 (after routing, before the ECO)
     - not read
     - +3.1 (after routing)
     - 0
     - LVS short between two trunk nets; audit clock layers 8
     - not read
     - ``closure_route.rst``
   * - Closure run, the ECO again with the check rounds that route trunk-to-trunk markers (``1801df0``)
     - ECO, trunk repair, check rounds, final report, GDS, views and ``signoff run --record``
     - +39.7
     - 0
     - +9.9 (sign-off)
     - 0
     - 2 router violations (corner spacing); LVS clean; deck clean; ``SIGNOFF FAIL`` on routing; audit clock layers 8
     - 7,629 (sign-off's ``cell_area_um2``)
     - ``closure_route.rst``
   * - Closure run, repair windows by round and markers of rerouted nets (``03a5503``)
     - ECO, trunk repair, check rounds, final report, GDS, views and ``signoff run --record``
     - +39.7
     - 0
     - +9.9 (sign-off)
     - 0
     - 1 router violation (corner spacing between two trunk nets); LVS clean; deck clean; audit clock layers 4
     - 7,629 (sign-off's ``cell_area_um2``)
     - ``closure_route.rst``
   * - Closure run, repair that keeps a new trunk wire beside held signal nets (``6dd4096``), trial on the ``full16`` database
     - One repair round, rerouting and three check rounds by hand, then final report, GDS, views, own checks and ``signoff run``
     - +41.8
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean; ``SIGNOFF PASS``; audit 0
     - 7,629 (sign-off's ``cell_area_um2``)
     - ``closure_route.rst``
   * - Release 1.0: ``make signoff`` from a fresh clone of ``0cb5361`` with an empty build folder, then ``signoff run --release``
     - Synthesis to the views, own checks and ``signoff run``
     - +41.8
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean; ``SIGNOFF PASS``; audit 0 on all three rules
     - 7,629 (sign-off's ``cell_area_um2``)
     - ``release_1_0.rst``
   * - Grade ``hwamei_voq_950``: release 1.0's routed database timed at 1052 ps (``signoff run --only timing``)
     - Timing only
     - -82.2
     - -16,552
     - +9.9 (sign-off)
     - not run
     - not run
     - 7,629
     - ``grade_950.rst``
   * - Grade run 1: the period alone, on the scripts of ``0dc6366``
     - Synthesis to the views, own checks and ``signoff run``
     - +23.3
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean; ``SIGNOFF FAIL`` on record alone; audit 0; abstract comparison fails on 257 pins
     - 7,646 (sign-off's ``cell_area_um2``)
     - ``grade_950.rst``
   * - Grade run 2: release 1.0's pins, on the scripts of ``d780cb6``
     - Synthesis to the views, own checks and ``signoff run --record``
     - +24.4
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean; ``SIGNOFF PASS``; audit 0; abstract equal to 1.0's
     - 7,633 (sign-off's ``cell_area_um2``)
     - ``grade_950.rst``
   * - Release 1.1, 850 MHz level: ``make signoff`` from a fresh clone of ``517cf85`` with an empty build folder, then ``signoff run --release``
     - Synthesis to the views, own checks and ``signoff run``
     - +41.8
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean; ``SIGNOFF PASS`` twice; audit 0; layout equal to release 1.0's
     - 7,629 (sign-off's ``cell_area_um2``)
     - ``release_1_1.rst``
   * - Release 1.1, grade ``hwamei_voq_950``: ``make signoff LEVEL=hwamei_voq_950`` from a fresh clone of ``517cf85``, then ``signoff run --release``
     - Synthesis to the views, own checks and ``signoff run``
     - +24.4
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean; ``SIGNOFF PASS`` twice; audit 0; abstract equal to 1.0's; layout equal to run 2's
     - 7,633 (sign-off's ``cell_area_um2``)
     - ``release_1_1.rst``
   * - Derivative ``hwamei_voq_tc8`` trial: ``NUM_TC`` 8, own outline of 200.07 x 133.38 um, commit ``e0fe88a``
     - Detailed placement
     - +69.1
     - 0
     - not run
     - not run
     - not run
     - 8,114
     - ``tc8_trial.rst``
   * - Derivative ``hwamei_voq_tc8``, first routed run: ``make views LEVEL=hwamei_voq_tc8`` of ``fadb8be`` with the view scripts of ``a472704``, then ``signoff run``
     - Synthesis to the views, own checks and ``signoff run``
     - +19.6
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 59 of 294 windows; ``SIGNOFF PASS`` with ``--record``; audit 0
     - 8,801 (sign-off's ``cell_area_um2``)
     - ``tc8_route.rst``
   * - Repaired RTL of ``49eeb9a`` with via-stack trunk windows: ``make signoff TRUNK_REPAIR_ROUNDS=0`` of ``1f44798``, then ``signoff run --record``
     - Synthesis to the views, own checks and ``signoff run``
     - +24.7
     - 0
     - +2.7 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 52 of 260 windows; ``SIGNOFF FAIL`` (``rtl``); audit clock layers 3,772; abstract's pins moved; scan chain 15 ends on a cross-domain capture
     - 7,658 (sign-off's ``cell_area_um2``)
     - ``stack_route.rst``
   * - Repaired RTL, synthesis without FSM extraction, release 1.0's pins, 850 MHz level: ``make views TRUNK_REPAIR_ROUNDS=0`` of ``9208fc2``, own checks, then ``signoff run --record`` and a plain ``signoff run``
     - Synthesis to the views, own checks and ``signoff run``
     - +19.7
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 52 of 260 windows; ``SIGNOFF PASS``; audit clock layers 3,284; abstract equal to 1.0's
     - 7,635 (sign-off's ``cell_area_um2``)
     - ``nofsm_route.rst``
   * - The same for the grade ``hwamei_voq_950``: ``make views LEVEL=hwamei_voq_950 TRUNK_REPAIR_ROUNDS=0`` of ``9208fc2``, own checks, then ``signoff run --record``
     - Synthesis to the views, own checks and ``signoff run``
     - +4.8
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 52 of 260 windows; ``SIGNOFF PASS``; audit clock layers 3,892; abstract equal to 1.0's
     - 7,692 (sign-off's ``cell_area_um2``)
     - ``nofsm_route.rst``
   * - ERROR response completed in reset, 850 MHz level: ``make views TRUNK_REPAIR_ROUNDS=0`` of ``e3b24d2`` with the clock-mean stage, own checks, then ``signoff run --record`` and a plain ``signoff run``
     - Synthesis to the views, own checks and ``signoff run``
     - +33.4
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 52 of 260 windows; ``SIGNOFF PASS`` with ``--record`` and in a plain run (29 passed, ``record`` included); audit clock layers 3,982; abstract equal to 1.0's
     - 7,673 (sign-off's ``cell_area_um2``)
     - ``reset_error_route.rst``
   * - The same for the grade ``hwamei_voq_950``
     - Synthesis to the views, own checks and ``signoff run``
     - +27.1
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 52 of 260 windows; ``SIGNOFF PASS`` with ``--record`` and in a plain run (29 passed, ``record`` included); audit clock layers 3,623; abstract equal to 1.0's
     - 7,668 (sign-off's ``cell_area_um2``)
     - ``reset_error_route.rst``
   * - The same for the derivative ``hwamei_voq_tc8``
     - Synthesis to the views, own checks and ``signoff run``
     - +24.7
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 router violations; LVS clean; deck clean on 59 of 294 windows; ``SIGNOFF PASS`` with ``--record`` and in a plain run (29 passed, ``record`` included); audit clock layers 4,143
     - 8,715 (sign-off's ``cell_area_um2``)
     - ``reset_error_route.rst``
