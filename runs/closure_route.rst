Closure run: the AHB reset fix and five-deep fold FIFOs
=======================================================

The RTL changed after the freeze for two findings (``doc/design_review.rst``,
rows F1 and F2), so every stage ran again. The outline stays the frozen one.

Fresh clone of d7c91e9
----------------------

``make views`` ran from a fresh clone of commit ``d7c91e9`` with an empty
build folder, on 8 threads, in 2 hours 15 minutes (synthesis 1 minute,
global placement 4, clock tree 5, global routing 5, detailed routing 40, the
ECO with the trunk repair and check rounds about 60). No stage needed hand
work. One stage had to be fixed before that: the outline hook derives the
outline from the netlist, and for the new netlist it gave a die of 192.78 by
128.52 um, so the frozen outline is now typed into ``flow/config.mk``
(``DIE_AREA``, ``CORE_AREA``), and the hook reports it as fixed.

.. code-block:: text

   Outline: fixed by the config at 2.160 2.160 188.190 124.740
   utilization: 52.83% (target 52%)

The flow's figures on the way were healthy: worst setup slack +28.3 ps and
hold +5.9 ps after the tree, no global-routing overflow, 0 detailed-routing
violations after six iterations, +42.5 ps and +3.1 ps after routing, and 72
hold buffers in the ECO.

``signoff run`` on that database (with the testbench of ``6a9c858``) failed
LVS, and the project's audit failed the clock-layer rule:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 136 s
           fail shorts: 1 shorts: clknet_5_13__leaf_core_clk to clknet_leaf_61_core_clk
   audit: clock layers: 8 trunk shapes off M5/M6 outside via stacks, on 4 nets
   audit: FAIL: padding 0, clock_layers 8, m7_reservation 0

The run was stopped there, so its other checks were not all read.

The short
~~~~~~~~~

Both nets are trunk nets (``clknet_leaf_61_core_clk`` feeds next-pointer
clock gates, whose input nets belong to the trunk). The trunk repair routed
``clknet_5_13__leaf_core_clk`` again with every other net held as special
wires, and the router did not see the overlap with the held net. The
router's check of the whole block after the repair found it:

.. code-block:: text

   violation type: Short
   	srcs: net:clknet_leaf_61_core_clk net:clknet_5_13__leaf_core_clk
   	bbox = (93.0490, 95.8080) - (93.0530, 95.8320) on Layer M4

but the check rounds freed only signal nets beside the trunk and skipped a
marker between two trunk nets.

Fix: ``trunk_check`` marks both trunk nets of such a marker (property
``trunk_force``), and the check round then runs a trunk repair round before
the rerouting of the freed signal nets (``flow/backend_targets.mk``). The
repair routes the marked nets again together, as regular nets, so the router
sees them against each other, and a marked net keeps its new wire unless it
has a marker or more shapes off M5 and M6 than before.

The clock-layer stall
~~~~~~~~~~~~~~~~~~~~~

The trunk repair took the trunk from 111 shapes off M5 and M6 on 36 nets to
20 on 11 in its first round and to 8 on 4 in its second, and then stalled:
each later round routed the same four nets into the same result and kept
their old wires.

.. code-block:: text

   Trunk repair: clknet_5_13__leaf_core_clk keeps its old wire: 1 shapes off M5 and M6 against 1
   Trunk repair: clknet_leaf_184_core_clk keeps its old wire: 5 markers that stand without the blockages
   Trunk repair: clknet_leaf_61_core_clk keeps its old wire: 1 shapes off M5 and M6 against 1
   Trunk repair: clknet_0_core_clk_regs keeps its old wire: 1 markers that stand without the blockages

The eighth run's netlist reached 0 in the same rounds. A repeated round with
the same windows and the same held nets gives the same routing, so rounds
three and four add nothing here. On the final database the eight shapes are
short climbs just past the 0.5 um that the rule allows beside a pin (a
script over the nets' wires, with the repair's own measure):

.. code-block:: text

   clknet_0_core_clk_regs M3 at 115.488 40.176 115.506 41.061 gap 0.000 len 0.867
   clknet_0_core_clk_regs M4 at 115.485 41.040 115.704 41.064 gap 0.837 len 0.195
   clknet_0_core_clk_regs via M3-M4 at 115.497 41.052 gap 0.849
   clknet_0_core_clk_regs via M4-M5 at 115.692 41.052 gap 0.868
   clknet_leaf_184_core_clk M3 at 171.612 57.384 171.630 58.482 gap 0.000 len 1.08
   clknet_leaf_184_core_clk M3 at 171.612 58.464 171.630 59.022 gap 0.000 len 0.54
   clknet_5_13__leaf_core_clk via M4-M5 at 93.468 95.820 gap 0.576
   clknet_leaf_61_core_clk M3 at 93.024 95.724 93.042 96.318 gap 0.000 len 0.576

Each net reaches M5 more than 0.5 um from its pin, where the repair's window
at that pin found no free M5 track nearer. Not yet tried: windows that
change from round to round, and moving the cells of those pins by a site or
a row so that a free M5 track lies above them.

The ECO again, with the fixed check rounds
------------------------------------------

``make -o final eco`` then ran in the main build folder on the fresh clone's
routed database, with the committed files of ``1801df0``, followed by the
views, the own checks and ``signoff run --record`` (``build/signoff/full15``).
The ECO and the repair rounds repeated the first run's figures exactly. The
first check round marked the two nets of the short (and two leaf nets with a
corner-spacing marker between them), the repair round routed them again, and
the second check found no short.

.. code-block:: text

   Trunk check: 742 markers on the block, 1 signal nets freed beside the trunk, 3 keep-out boxes, 4 trunk nets marked
   Trunk repair: 7 nets in markers that stand without the blockages, 3 nets routed again, 3 kept their old wires
   Trunk check: 732 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes, 2 trunk nets marked
   PASS  lvs          7 of 7 items passed, 114 s

The corner-spacing marker between ``clknet_leaf_236_core_clk`` and
``clknet_leaf_237_core_clk`` stayed through the three check rounds, since the
repair could route only one of the two again, and sign-off's routing check
counts it, with one more between two signal nets that no check round looks
at. The clock-layer stall stayed too.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 858 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _34580_ and net5933 at 176.089 36.351 um
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_leaf_236_core_clk and clknet_leaf_237_core_clk at 115.135 10.260 um
   SIGNOFF FAIL hwamei_voq (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
   audit: FAIL: padding 0, clock_layers 8, m7_reservation 0

All three stand in ``signoff/pending``. Every other check passed: setup
+39.7 ps at SS and hold +9.9 ps at FF, DRC with no deck marker outside the
rules that stock blocks break, LVS, IR drop 2.21% (15.5 mV), power 67.9 mW
in ``test=workload`` at TT (IR drop and power are estimates on the SRAM power
given for them), coverage 99.7% and 99.6%, and 28 of 30 and 20 of 20
mutants caught.

Windows by round and markers of rerouted nets
---------------------------------------------

Trials of single repair rounds on that database, each from its final state,
showed that the windows decide the stall: 0.42 um windows (height up to
0.48 um) cleared ``clknet_5_13__leaf_core_clk`` and
``clknet_leaf_61_core_clk``, then 0.64 um cleared
``clknet_leaf_184_core_clk``, and 1.0 um made the nets worse. The M2
corner-spacing error came from ``net5933``, which repair round two freed and
the rerouting session routed beside the held ``_34580_``.

Changes (commit ``03a5503``): each repair round takes its window side and
height limit from ``TRUNK_REPAIR_WINDOWS_UM`` (0.53, 0.53, 0.42, 0.64, 0.80
and 0.36 um over six rounds), and the rounds no longer stop at a stall. The
rerouting session marks the nets it routes (property ``trunk_rerouted``), and
the check rounds also free both signal nets of a marker between such a net
and another signal net.

``make -o final eco`` ran again on the same routed database with these
scripts, then the views, the own checks and ``signoff run --record``
(``build/signoff/full16``):

.. code-block:: text

   Trunk repair: round 3, windows 0.42 um, height up to 0.48 um
   Trunk repair: after: 6 shapes off M5 and M6 on 2 of 389 trunk nets
   Trunk repair: round 4, windows 0.64 um, height up to 0.70 um
   Trunk repair: after: 4 shapes off M5 and M6 on 1 of 389 trunk nets
   Trunk repair: clknet_0_core_clk_regs keeps its old wire: 8 markers that stand without the blockages
   Trunk check: 1 markers between a rerouted signal net and another signal net
   Trunk check: 0 markers between a rerouted signal net and another signal net
   FAIL  routing      5 of 7 items passed, 921 s
           fail rules/Corner_Spacing/M4: 1 ... clknet_leaf_236_core_clk and clknet_leaf_237_core_clk at 115.135 10.260 um
   audit: FAIL: padding 0, clock_layers 4, m7_reservation 0

The M2 error is gone, and the clock-layer shapes fell from 8 on 4 nets to 4
on ``clknet_0_core_clk_regs``, whose new routes in every window size ran into
held signal nets. The M4 corner-spacing error between the two leaf nets
stays. The timing, power, IR drop and cell area equal the run before to the
last digit, since only clock and signal wires moved. The run's own
``signoff/pending`` still listed the M2 row, so its verdict line reads FAIL
with a stale row; with the two open items listed it is ``SIGNOFF OPEN``.

Repair beside held signal nets
------------------------------

Both open items came from the repair's rule that a new trunk wire with any
marker that stands is dropped. The new wire of ``clknet_0_core_clk_regs``
reached M5 within the stub distance at every window size, but each time it
ran into one to three held signal nets at other pins of the net (a Metal
Spacing on M3 and a Short on M4 with ``u_queue.u_store_ram_1_0.rd_data[19]``
and ``_01490_`` at (128.7, 60.3) um, a Metal Spacing on M5 with ``net5041``
at (148.7, 63.3) um). The repair freed the nets of one round's markers in the
next round, where the new windows gave a new route and new neighbours. The
two leaf nets were marked together by each check round; the repair refused
the new wire of ``clknet_leaf_237_core_clk`` (one shape off M5 and M6) and
took the new wire of ``clknet_leaf_236_core_clk``, which it had routed
beside the other's new wire, not its old one, so the marker came back.

Changes (commit ``6dd4096``): a new trunk wire whose markers that stand name
only held signal nets is kept, and those signal nets lose their wires in the
same round, for the rerouting session after it. A marker with a trunk net, a
supply, an instance or the net alone still drops the new wire. A marked
trunk net that keeps its old wire is flagged (property ``trunk_reverted``),
and the next check round marks only the other trunk net of such a marker, so
that the repair routes it against the one that stands. The ECO runs up to
five check rounds, since the two-step mark takes three.

A trial ran the repair round with 0.80 um windows, its rerouting session and
the check rounds from the final database of ``build/signoff/full16``, with
those scripts, in a scratch build folder:

.. code-block:: text

   Trunk repair: clknet_0_core_clk_regs takes its new wire, beside 3 held signal nets
   Trunk repair: after: 0 shapes off M5 and M6 on 0 of 389 trunk nets
   Trunk reroute: 0 markers, 0 nets without a wire
   Trunk check: 731 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes, 2 trunk nets marked
   Trunk repair: clknet_leaf_237_core_clk keeps its old wire: 1 shapes off M5 and M6 against 0
   Trunk check: 731 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes, 1 trunk nets marked
   Trunk check: 730 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes, 0 trunk nets marked

(The router's whole-block check counted 730 to 742 markers on each
database of this design that it read, here none beside the trunk; what they
are was not read further, and sign-off's routing check passed on this
database.) The trial's database then went through the
final report, the GDS, the views, the own checks and ``signoff run``
(``build/signoff/full17``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 788 s
   PASS  lvs          7 of 7 items passed, 99 s
   PASS  drc          3 of 3 items passed, 1321 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   audit: clock layers: 0 trunk shapes off M5/M6 outside via stacks, on 0 nets
   audit: PASS: padding 0, clock_layers 0, m7_reservation 0

Setup was +41.8 ps at SS and hold +9.9 ps at FF; the clock figures, SLVT
share and instance count equal the run before. The trial's rounds were run by
hand in the order that ``make eco`` runs them, but not as one ``make eco``,
so the clean run below is the record.

Clean run of 0cb5361
--------------------

``make signoff`` ran from a fresh clone of commit ``0cb5361`` (the repair of
``6dd4096`` with ``signoff/pending`` emptied) with an empty
build folder, the locked limits beside it and 8 threads, in 2 hours 19
minutes: synthesis to the routed database in 57 minutes, the ECO with its
repair and check rounds, final report and GDS in 46, the views and their
check in about 5, the own checks in about 8 and ``signoff run`` in 19. No
stage needed hand work.

The repair reached 0 shapes off M5 and M6 in its third round; the new rule
kept eight new trunk wires in the first round and freed the 16 signal nets
beside them, which the rerouting session routed with 0 markers. The check
rounds went as in the trial:

.. code-block:: text

   Trunk repair: before: 111 shapes off M5 and M6 on 36 of 389 trunk nets
   Trunk repair: clknet_0_core_clk_regs takes its new wire, beside 3 held signal nets
   Trunk repair: after: 3 shapes off M5 and M6 on 3 of 389 trunk nets
   Trunk repair: after: 2 shapes off M5 and M6 on 2 of 389 trunk nets
   Trunk repair: after: 0 shapes off M5 and M6 on 0 of 389 trunk nets
   Trunk check: 736 markers on the block, 4 signal nets freed beside the trunk, 6 keep-out boxes, 2 trunk nets marked
   Trunk repair: clknet_leaf_237_core_clk keeps its old wire: 1 shapes off M5 and M6 against 0
   Trunk check: 731 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes, 1 trunk nets marked
   Trunk check: 730 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes, 0 trunk nets marked

The sign-off lines (``build/signoff/hwamei_voq`` of that build):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 698 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  drc          3 of 3 items passed, 1028 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks, all passing:

.. code-block:: text

   audit: clock layers: 0 trunk shapes off M5/M6 outside via stacks, on 0 nets
   audit: PASS: padding 0, clock_layers 0, m7_reservation 0
   audit: PASS: the abstract keeps every reserved M7 track free
   clock_tree: PASS at slow
   clock_tree: PASS at fast
   vt_share: PASS: SLVT is 11.74% of the standard cells (limit 28%)
   utilization: 52.83% (target 52%)
   scan_shift: PASS: 16 chains shift, longest 658 flops
   xprop: PASS: no control output is unknown after the minimum resets
   reset_starts: PASS: hreadyout high and hresp low through the fabric reset from all 200 starts
   instance count: Placed instances                 53543 (planned about 50,000)
   check-views: PASS

Timing, power, IR drop and cell area equal the trial's to within 0.02 ps and
0.001 mW, since the two differ only in a few clock and signal wires. The
release run on this build is recorded in ``release_1_0.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run
     - Closure ECO (``full16``)
     - Clean run of ``0cb5361``
   * - Setup WNS at SS (sign-off)
     - +36.9 ps
     - +39.7 ps
     - +41.8 ps
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold WNS at FF (sign-off)
     - +5.0 ps
     - +9.9 ps
     - +9.9 ps
   * - DRC
     - clean, 0 router violations
     - deck clean, 1 router violation (corner spacing)
     - deck clean, 0 router violations, LVS clean
   * - Audit (padding, clock layers, M7 reservation)
     - 0, 0, 0
     - 0, 4, 0
     - 0, 0, 0
   * - ``core_clk`` insertion delay at SS
     - 216.5 to 286.1 ps
     - 231.8 to 286.2 ps
     - 231.8 to 286.2 ps
   * - ``core_clk`` skew at SS and FF
     - 69.6 ps, 55.3 ps
     - 54.3 ps, 46.4 ps
     - 54.4 ps, 46.5 ps
   * - Cell area (sign-off)
     - 7,561.4 um2
     - 7,629.0 um2
     - 7,629.0 um2
   * - Placed instances
     - 53,398
     - 53,543
     - 53,543
   * - Utilization, floorplan and routed
     - 52.63%, 55.33%
     - 52.83%, 55.63%
     - 52.83%, 55.63%
   * - SLVT share
     - 6.57%
     - 11.74%
     - 11.74%

The own checks gave scan shift through all 16 chains (longest 658 flops),
no unknown control output in the four-state runs, 200 of 200 random starts
of the fabric reset passing (``make reset-starts``), and ``make check-views``
passing, in all three ECO runs. The audit failed on the clock layers in the
two ECO runs before the clean run, and passed in the clean run.

What was not run
----------------

The two ECO runs before the clean run started from the first fresh clone's
routed database rather than from their own routing. The clean run of
``0cb5361`` ran every stage. ``runs/route.png`` (signal layers M2 to M7) and
``runs/layout.png`` (macros, units and the ``core_clk`` trunk, ``make
layout-picture``) are drawn from the clean run's final database. The figures
that sign-off records are in ``runs/signoff.csv``; the clean run's lie within
the record's 2% of them (its ``record`` check passed), so the file was not
renewed.
