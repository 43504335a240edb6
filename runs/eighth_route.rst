Eighth routed run: the router's check in rounds, with keep-out boxes
===================================================================

The run is ``make eco`` from the committed files of commit ``be52753`` on the
routed database of the seventh run (``seventh_route.rst``): the stages up to
the final report of the base flow were up to date, so the ECO, the trunk
repair rounds, the new check rounds, the final report and the GDS ran again,
then the views, the own checks and ``signoff run``. The RTL, the placement,
the tree and the main routing did not change. Every stage ran on 8 threads.

What the seventh run left
-------------------------

``signoff run`` failed routing and DRC at one place, (79.855, 107.34) um:
three ``Lef58EolKeepOut`` and one ``Lef58SpacingEndOfLine`` error on M4 and
two deck markers ``M4.S.2`` between ``_09928_`` and the trunk net
``clknet_leaf_62_core_clk``. The trunk check had freed ``_09928_`` for a
corner-spacing marker beside ``clknet_leaf_61_core_clk``, and the rerouting
session, with every other net held as special wires, routed it again with
0 markers of its own. The router's check (``drt::check_drc`` over a 3 by
2.8 um box at the place, every net regular) shows the error:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
   	srcs: net:_09928_ net:clknet_leaf_62_core_clk
   	bbox = (79.8410, 107.3280) - (79.8680, 107.3520) on Layer M4

The M4 pad of ``_09928_``'s via at (79.821, 107.340) ends at x = 79.841 um,
and the trunk net's via stack to M5 stands on the same M4 track to the
right. Why the router, routing beside the held wires, did not see the
end-of-line rule was not found; it is the second kind of rule that it
missed beside held wires (the corner rule in the seventh run was the first).

Changes
-------

``flow/hooks/trunk_repair.tcl`` (``trunk_check``, ``trunk_check_markers``, ``trunk_reroute``)
   The check keeps the box of each marker that names a trunk net and a
   signal net, widened on each side by ``TRUNK_KEEPOUT_UM`` (0.048 um, the
   technology's end-of-line keep-out reach on M2 to M4), on the signal net
   as the property ``trunk_keepout``, for markers on M2 and above. The
   rerouting session makes each kept box a routing blockage on its layer
   while it routes those nets, and removes the blockages and the
   properties after; a net that the blockages leave without a wire is
   routed again without them. A net routed again from the same start with
   the same neighbours takes the same way, so without the blockage a second
   check round would free ``_09928_`` and route it into the same error.

``flow/backend_targets.mk``
   ``make eco`` runs up to ``TRUNK_CHECK_ROUNDS`` (3) rounds of the check
   and the rerouting session, and stops after a check that frees no signal
   net. Each check writes ``trunk_check_N_drc.rpt``.

Bad inputs for the check's report reader: a line that is neither a marker,
a source nor a box in the router's format stops the check (``FLW-987``), and
a missing report too (``FLW-986``); a written report gives its markers
beside the trunk with layer, place and nets (``trunk_check_report``,
``trunk_check_missing`` and ``trunk_check_places`` in
``make own-checks-selftest``, which passed).

Trial
-----

On a copy of the seventh run's result (after its check session), in a flow
variant of its own: the second check round found 777 markers on the block,
freed ``_09928_`` alone with 4 keep-out boxes, and the rerouting session
routed it with 0 markers; the third round found 773 markers and freed no
net. Most of the check's markers over the whole block are false ones at the
edges of its tiles, which sign-off leaves out; the check frees only signal
nets in markers beside the trunk.

Run
---

``make eco`` took 56 minutes. The ECO and the repair rounds repeated the
seventh run's figures exactly: 130 trunk shapes off M5 and M6 on 30 of 407
trunk nets before the first round, 8 on 4 after it, 0 after the second;
5 signal nets routed again after the second round. The check rounds:

.. code-block:: text

   Trunk check: 774 markers on the block, 4 signal nets freed beside the trunk, 4 keep-out boxes
   Trunk reroute: 4 keep-out blockages from the router's check
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Trunk reroute: 0 markers, 0 nets without a wire
   Trunk check: 773 markers on the block, 0 signal nets freed beside the trunk, 0 keep-out boxes

The final report, each corner from its own SPEF:

.. code-block:: text

   Final: slow  setup worst     36.9 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      6.5 ps  total       0.0 ps  failing endpoints 0

Own checks (``make own-checks``) PASS: the audit finds padding 0, clock
layers 0 and M7 reservation 0 (trunk wire of ``core_clk`` on M2, M3 and M4
19.7, 137.2 and 63.2 um; on M5 and M6 3,362.7 and 3,761.7 um); clock tree at
SS insertion 216.5 to 286.1 ps, skew 69.6 ps, at FF 125.8 to 181.1 ps, skew
55.3 ps; SLVT 6.57%; utilization 52.63% on the floorplan and 55.33% after
routing; scan shift through 16 chains (longest 650 flops); both four-state
simulations.

``signoff/pending`` was emptied before the sign-off run. ``signoff run
signoff/hwamei_voq.toml -j 8 --record`` (``build/signoff/full13``, 19 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1077 s
   SIGNOFF PASS hwamei_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +36.9 ps at SS, hold slack +5.0 ps at FF,
router violations 0, IR drop 2.05% (14.4 mV), power 67.9 mW at TT (1.37 mW
leakage), cell area 7,561.4 um2, wire length 451,660 um, coverage 99.7% of
lines and 99.6% of branches, mutants 28 of 30 and 19 of 20 (survivors 22, 27
and 107, as before). Power, IR drop and the SRAM paths' slack rest on the
typical-only SRAM views and are estimates. The figures that ``--record``
wrote equal those in ``runs/signoff.csv``. ``runs/route.png`` is drawn from
this result's GDS by ``flow/route_image.py``.

Clean run
---------

``make signoff`` from a fresh clone of commit ``e1c05a3`` with an empty
build folder, 8 threads, took 2 hours 31 minutes (synthesis to the sign-off
run, with CI from another clone beside it for its first 18 minutes). Its
floorplan, placement, tree, global and detailed routing databases and the
final database of the ECO and repair (``eco/6_final.odb``) have the same
SHA-1 as this run's; the two GDS files differ only in the time stamps of
213 library and cell records (a record-by-record comparison). The own checks passed with the same figures,
and ``signoff run`` ended:

.. code-block:: text

   figures: ... cell_area_um2=7561.4 wire_length_um=4.5166e+05 power_mw=67.903 period_ns=1.176 setup_slack_ns=0.036939 hold_slack_ns=0.004964 ...
   SIGNOFF PASS hwamei_voq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare there, since that clone lay outside
the folder beside which the issued limits are kept; in this run's sign-off
above it passed (2 of 2 items).

Open points
-----------

- The router, routing beside held special wires, has now missed a corner
  rule and an end-of-line rule that its own check finds with every net
  regular. The check rounds catch such errors beside the trunk only; an
  error that a rerouted signal net makes beside another held signal net is
  left to sign-off's routing check, which found none in this run.
- The last rerouting session of a run is not followed by a check when all
  three rounds free nets; in this run the second check freed none.
