Seventh routed run: the clock trunk repaired on the routed block
===============================================================

The run repeats the sixth run (``sixth_route.rst``) from global routing, since
the comments at the head of ``flow/hooks/trunk_route.tcl``, an input of that
stage, had changed, and adds the trunk repair after the ECO. The RTL, the
placement and the tree did not change. Every stage of the run ran on 8
threads; the scratch trials below ran on 6 to 8.

What the sixth run left
-----------------------

``signoff run`` passed, and the project's audit failed the clock-layer rule
with 130 trunk shapes off M5 and M6 on 30 of the 407 trunk nets of the ECO
result: 14 nets that the trunk pass left with markers (the three nearest the
root carried 47 shapes), short M4 jogs through other pins' windows on 7
nets, and nets that the main routing and the ECO had ripped up.

Changes
-------

``flow/trunk_repair.tcl`` and ``flow/hooks/trunk_repair.tcl``
   After the ECO, in a session of its own, the repair finds the trunk nets
   with shapes off M5 and M6 by the audit's terms (a wire longer than
   0.5 um, or a wire or via farther than 0.5 um from every pin of its net),
   holds every other signal net as special wires, blocks M2 to M4 except for
   a window of 0.53 um at each of their pins (and strips along the clock
   gates' M2 pins) and all of M7, and routes those nets alone, iterations 0
   to 4, from the access points of the main routing. A window holds the
   pin's preferred access point and is moved to where most M5 tracks are
   clear of the power straps and of the held nets' M5 shapes. A net keeps
   its new wire only when no marker names it beside another net or an
   instance and the new wire has fewer shapes off M5 and M6 than the old
   one; otherwise it gets its old wire back.

``flow/trunk_reroute.tcl``
   From the second round on, the signal nets that the last round's markers
   named beside a trunk net lose their wires before the trunk is routed, and
   this second session routes them again with everything else held and no
   blockages.

``flow/backend_targets.mk``
   ``make eco`` runs up to four rounds of the two sessions after the ECO, and
   stops when no trunk shape is off M5 and M6 or when a round mends none and
   frees none.

Bad inputs for the repair's report reader: a line that is neither a marker,
a source nor a box stops the repair (``FLW-979``), and a missing report too
(``FLW-978``); a written report with markers against blockages alone, against
one net alone and against two nets is classed as expected
(``tests/cases/trunk_repair_drc.rpt``, ``make own-checks-selftest``).

Trials
------

Each trial ran one session of the repair on a copy of a database in a
flow variant of its own, starting from the sixth run's ECO result. The figures are
the router's marker counts by iteration and the repair's count of trunk
shapes off M5 and M6, which equals the audit's (130 on 30 nets on the sixth
run's ECO result).

First session, windows of 0.48 um around the middle of each pin, iterations 0 to 10
   166, 36, 28, 28, 11, then 11 to iteration 10. 23 nets got new wires and 7
   kept their old ones: 130 shapes on 30 nets down to 33 on 7. Iterations 5
   to 10, on large tiles, took 15 of the session's 23 minutes and changed
   nothing; iteration 4 peaked at 28.6 GB. The repair now stops at
   iteration 4. Four of the 11 markers lay against other nets' wires; the
   rest against the repair's own blockages, which go before the block is
   written.

Second session on the first's result, windows of 0.53 um, iterations 0 to 4
   48, 11, 7, 7, 3; 33 shapes on 7 nets down to 7 on 3. One net,
   ``delaynet_0_6522``, kept its old wire for a marker against blockages
   alone: the repair had counted the block's 992 M7 blockages of the track
   reservation as blockages of its own design, so that no marker against a
   blockage was taken as the repair's. It now counts only the block's
   blockages below M7, since the repair blocks all of M7 itself.

Windows at the access points
   The router takes the access points that the main routing wrote
   (``-no_pin_access``), and that of a ``BUFx16f`` output, whose M1 pin is
   0.86 um wide, lies at the pin's end (``clkbuf_1_1_0_core_clk/Y`` at
   x = 130.653 um), while the window stood in the middle of the pin. The
   windows now hold each pin's preferred access point (its point plus the
   instance's location). On the second session's result: 10, 7, 7, 7, 3
   markers, 7 shapes on 3 nets down to 4 on 1 (``clknet_1_1_0_core_clk``,
   against two signal nets' M5 wires at that output and an M4 wire at
   ``clkbuf_2_2_0_core_clk/A``). From the sixth run's ECO result: 115, 14,
   13, 13, 4 markers, 130 shapes on 30 nets down to 6 on 3, in 11 minutes
   at a peak of 17.8 GB.

Windows clear of the held nets' M5 shapes
   On that result: 13, 7, 7, 7, 5 markers, 6 shapes on 3 nets down to 5 on
   2. The M5 conflict at the ``BUFx16f`` output was gone. The markers left
   named ``clknet_1_1_0_core_clk`` beside an M4 wire of a clock-gate enable,
   and ``clknet_leaf_201_core_clk`` beside three signal nets.

Signal nets freed, and routed again after the trunk
   A third session freed the four signal nets of those markers: 8, 3, 3, 3,
   1 markers, the last against the repair's blockages alone; both trunk nets
   got new wires, 5 shapes on 2 nets down to 0. The second session routed
   the four signal nets with the rest held: 28, 7, 1, 0 markers. The audit on
   that database:

   .. code-block:: text

      audit: clock layers: 0 trunk shapes off M5/M6 outside via stacks, on 0 nets
        clock      class        M2      M3      M4      M5      M6      M7     total
        core_clk   trunk      18.4   137.5    63.2  3363.6  3761.1     0.0    7343.8
      audit: PASS: padding 0, clock_layers 0, m7_reservation 0

First flow run of the repair
----------------------------

``make eco`` from global routing. Global routing, the trunk pass (990, 84,
42, 18, 18 markers; 14 nets left to the main routing, 393 held), detailed
routing (18,389, 1,817, 1,022, 29, 0 violations) and the ECO (54 new or
resized cells, 105 nets routed again; 236, 44, 32, 7, 7, 0 violations)
repeated the sixth run's figures. The repair then ran two rounds:

.. code-block:: text

   Trunk repair: before: 130 shapes off M5 and M6 on 30 of 407 trunk nets
   Trunk repair: 30 nets to route, 139 windows, 1399 routing blockages
   Trunk repair: 6 nets in markers that stand without the blockages, 28 nets routed again, 2 kept their old wires
   Trunk repair: after: 6 shapes off M5 and M6 on 3 of 407 trunk nets
   Trunk repair: before: 6 shapes off M5 and M6 on 3 of 407 trunk nets
   Trunk repair: 4 signal nets freed
   Trunk repair: 0 nets in markers that stand without the blockages, 3 nets routed again, 0 kept their old wires
   Trunk repair: after: 0 shapes off M5 and M6 on 0 of 407 trunk nets

``make`` had read the ``eco`` recipe when it started, before the rerouting
session was added to it, so the four freed nets were left without wires.
That session was then run on the result by the flow's ``run`` target with
the same settings (4 nets, 28, 7, 1, 0 markers), and the final report and
GDS after it. The final report: setup +36.9 ps at SS, hold +6.5 ps at FF.
The audit passed (0 trunk shapes off M5 and M6), and so did the other own
checks; ``signoff run`` (``build/signoff/full8``) failed on routing and DRC
with five corner-spacing errors, each between a net that the repair had
routed and a held one:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 991 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (174.91, 39.90) in hwamei_voq; stock blocks have none
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (108.96, 89.51) in hwamei_voq; stock blocks have none
   FAIL  routing      5 of 8 items passed, 1032 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net6347 and u_queue.g_free[28].free_clk at 174.912 39.897 um
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _35383_ and clknet_5_26__leaf_core_clk at 102.843 117.546 um, clknet_5_24__leaf_core_clk and net4457 at 108.963 89.507 um, clknet_5_26__leaf_core_clk and u_queue.g_next[241].next_clk at 102.627 105.738 um
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_5_26__leaf_core_clk and u_queue.g_next[53].next_clk at 102.499 119.700 um

Diagnosis: the repair held the other nets as special wires of shape type
``NONE``, which the router reads as paths that reach half a width past each
end of the box (``getSBoxCoords`` and the extend end style in the router's
reader). Corners of held wires therefore stood elsewhere for the router than
in the layout. A check on that database by the router's own checker
(``drt::check_drc`` over a 10 um box at the M2 error, every net but
``net6347`` held) found nothing with the held wires of type ``NONE`` and
found the corner-spacing error with type ``STRIPE``, as it did with every
net regular. The repair now holds the nets as ``STRIPE`` wires
(``trunk_repair_hold``).

Second flow run of the repair
-----------------------------

``make eco`` again from the ECO, with the held wires of type ``STRIPE``:
the first round routed 30 nets (125, 19, 14, 14, 5 markers; 27 new wires,
3 old ones kept; 130 shapes on 30 nets down to 8 on 4), the second freed 5
signal nets and routed the 4 trunk nets (13, 4, 3, 3, 1 markers, the last
against the blockages alone; 0 shapes), and the rerouting session routed
the 5 signal nets (29, 7, 1, 0 markers). The final report read setup
+36.9 ps at SS and hold +6.5 ps at FF. A count of the special nets on the
result found 81 single-pin signal nets (unused SRAM outputs and an unused
input port) made special: the rerouting session after the first round,
with no net to route, had returned after it marked the nets without a wire
special and before it gave them back. The sign-off run on that result was
stopped. The session now changes nothing when it has nothing to route, and
both sessions stop the flow if the number of special signal nets changes
(``FLW-985``).

Third flow run of the repair
----------------------------

``make eco`` again from the ECO with that fix. The ECO and the repair
repeated the second flow run's figures (130 shapes on 30 nets, 8 on 4 after
the first round, 0 after the second; 5 signal nets routed again, 29, 7, 1,
0 markers), and no signal net stayed special. The final report: setup
+36.9 ps at SS, hold +6.5 ps at FF. ``signoff run`` (``build/signoff/full10``)
passed every check but one routing item:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 873 s
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_5_26__leaf_core_clk and u_queue.g_next[53].next_clk at 102.499 119.700 um
   SIGNOFF FAIL hwamei_voq (not signed off): 27 passed; failed: routing

The trunk net's M4 wire, routed in the first round, ends 0.05 um from the
M4 pad of a via of the held clock-gate output net. The router had named no
marker there; why it missed this corner with the held wires of type
``STRIPE`` was not found. The deck's DRC passed.

Fix: after the rounds, a session runs the router's check over the whole
block with every net regular (``flow/trunk_check.tcl``, ``drt::check_drc``),
and each signal net that a marker names beside a trunk net loses its wire;
the rerouting session then routes those nets around the held trunk. This
run's ECO and repair results were kept, and the two new sessions, the final
report and the GDS ran on them by the flow's ``run`` target with the same
settings, in the order that ``make eco`` now runs them: the flow runs above
show that the stages before repeat their figures exactly at 8 threads. A
``make eco`` from the committed files runs all of it again; that was not
done in this session.

Run
---

The router's check found 774 markers on the block, most of them kinds that
sign-off leaves to the stock rules, and 4 signal nets beside the trunk
(``net4517``, ``_09928_``, ``net6210`` and
``u_queue.g_next\[53\].next_clk``), which the rerouting session routed
again (0 markers). The final report, each corner from its own SPEF:

.. code-block:: text

   Final: slow  setup worst     36.9 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      6.5 ps  total       0.0 ps  failing endpoints 0

Own checks on the result (``make own-checks``): the audit passed (padding
0, clock layers 0, M7 reservation 0; trunk wire on M2, M3 and M4 of
``core_clk`` about 19, 137 and 63 um, from 28, 172 and 147 um in the sixth
run), clock tree PASS (``core_clk`` at SS: insertion 216.5 to 286.1 ps, skew
69.6 ps; at FF: 125.8 to 181.1 ps, skew 55.3 ps), SLVT 6.57%, utilization
52.63% and 55.33%, scan shift through 16 chains and both four-state
simulations PASS.

``signoff run --record`` (``build/signoff/full11``) does not pass:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 771 s
           fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _09928_ and clknet_leaf_62_core_clk at 79.855 107.328 um, _09928_ and clknet_leaf_62_core_clk at 79.855 107.340 um, _09928_ and clknet_leaf_62_core_clk at 79.855 107.352 um
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _09928_ and clknet_leaf_62_core_clk at 79.855 107.340 um
   FAIL  drc          3 of 4 items passed, 857 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (79.84, 107.34) in hwamei_voq, (79.87, 107.34) in hwamei_voq; stock blocks have none
   SIGNOFF FAIL hwamei_voq (not signed off): 26 passed; failed: routing, drc

Every other check passed: setup +36.9 ps at SS, hold +5.0 ps at FF, IR drop
2.05% (14.4 mV), power 67.9 mW at TT (1.37 mW leakage), cell area 7,561.4
um2, coverage 99.7% and 99.6%, mutants 28 of 30 and 19 of 20 (survivors 22,
27 and 107, as before). Power and IR drop rest on the typical-only SRAM
views and are estimates.

The errors lie between ``_09928_``, which the trunk check freed and the
rerouting session routed again with the other nets held, and the held
clock leaf net ``clknet_leaf_62_core_clk``. So the router, routing beside
held special wires, misses end-of-line rules as it missed the corner rule
above; the rerouting session's router reported 0 markers. The three items
stand in ``signoff/pending``; with them listed, ``signoff run --record``
(``build/signoff/full12``) ends ``SIGNOFF OPEN hwamei_voq (not signed off):
26 passed; open: routing, drc``, with the same figures. Not tried, for lack of time in this session:
repeating the check after the rerouting session until it frees nothing, or
routing the freed nets with every net regular and the trunk alone held.
``runs/route.png`` is drawn from this result's GDS by
``flow/route_image.py``.

The next run (``eighth_route.rst``) repeats the check in rounds, with keep-out
boxes at its markers.
