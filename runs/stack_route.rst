Layout of the RTL repairs, with via-stack windows for the clock trunk
====================================================================

These runs lay out the RTL of commit ``49eeb9a`` (the fold-window and
fabric-reset repairs, rows F5 and F6 of ``doc/design_review.rst``) with the
flow of commit ``99e9da6``, whose audit takes a clock trunk shape off M5 and
M6 as part of a via stack only where it is a landing between two vias of a
stack from a pin up to M5 (``flow/hooks/via_stacks.tcl``). Each level is
built from an empty build folder by ``make signoff`` (``make signoff
LEVEL=hwamei_voq_950`` for the grade), the 850 MHz level on 8 threads and the
grade on 7, side by side on one machine with the heavy sessions taking turns
(``HEAVY_LOCK``).

Netlist
-------

The repairs leave the released levels at 45,556 synthesized cells, against
45,654 before. The fold bank's test for an entry past its window is one
8-bit compare of the oldest entry's age in each bank, and it gates only the
issue, not the read-data select (76 cells in ``u_feedback``). A first version
with a compare for every entry, which also gated the select, gave 46,535
cells and 53.28% utilization on the floorplan, over the check's 53% bound.
The floorplan check of the repaired netlist reads 52.81%. Both released
levels give the same netlist, whose digest is now the reference of ``make
netlist-release``.

Via-stack windows of the trunk pass
-----------------------------------

The trunk pass routes the clock trunk alone, with M2 to M4 blocked outside
windows at its pins. Square windows of 0.48 um let the router run the trunk
sideways on M2 to M4 within them, which the new rule counts. The pass now
opens, at each of the 2,017 trunk pins, one window on each of M2, M3 and M4
around the landings of a stack from the pin's access point: the M3 via column
on the M3 track nearest the access point, the M4 landing on the M4 track
nearest it, and the two nearest M5 tracks clear of the power straps. Each
window leaves room for the layer's minimum-area length and the margins that
the blockages need. The trials below each ran the first router iteration of
the pass on the 850 MHz level's globally routed database and read the
router's report:

.. list-table::
   :header-rows: 1

   * - Windows
     - Markers after iteration 0
     - Leading markers
   * - Margins of the minimum spacing, 25 nm ahead of a line end, one M4 pitch on M4
     - 12,575
     - 8,371 metal spacing, mostly M4 wires to the blockages
   * - Blockages given the layer's minimum width for their rules, 33 nm ahead on M2 and M3, room for the minimum area on both sides
     - 8,708
     - 6,599 metal spacing on M4: the router still held M4 wires at the 72 nm of wide M4
   * - 74 nm around the M4 landing
     - 2,346
     - 614 metal spacing and 171 keep-out markers on M3
   * - 26 nm beside and 40 nm ahead of the M2 and M3 landings
     - 1,876
     - 541 metal spacing on M3, 435 on M4
   * - The same, with the stack of a clock-gate pin started from its M2 shape
     - 2,121
     - 577 M2 shorts; not kept
   * - 1,876's windows, with the M4 window holding the landings to both nearest clear M5 tracks
     - 1,585 (in the build's pass)
     - as below

The router picks the M5 track itself, and in the fourth trial it left the
chosen track for its neighbour and broke the M4 window, so the kept windows
hold both. The M3 markers that remain lie at the ends of the M3 windows of
clock-gate pins. Those pins have M2 shapes, and the router reaches them with
a via up from the M2 shape, up to 36 nm from the access point from which the
window was placed.

The fourth row's M3 markers lie at the ends of the M3 windows of clock-gate
pins. Those pins have M2 shapes, and the router reaches them with a via up
from the M2 shape, up to 36 nm from the access point from which the window
was placed. Starting their stack from the M2 shape instead broke the M2
landings at their access points (the fifth row). A trial with both M3
landings open at such pins, on top of the kept windows, ended iteration 0
with 1,314 markers; it is not in the flow yet.

The trunk pass of the builds
----------------------------

Both levels' passes ran iterations 0 to 4 with the kept windows:

.. list-table::
   :header-rows: 1

   * - Level
     - Markers by iteration
     - Trunk nets held
     - Left to the main routing
   * - ``hwamei_voq``
     - 1,585, 702, 662, 533, 526
     - 289 of 400
     - 111
   * - ``hwamei_voq_950``
     - 1,662, 654, 616, 543, 535
     - 287 of 396
     - 109

Of the 526 markers of the 850 MHz level's pass, 286 are M3 spacing and 72
M3 keep-out markers against the windows' blockages. On the 289 held nets the
audit's classifier excuses 3,641 landings in 1,323 stacks and finds 61 nets
with shapes outside a stack. The longest are M4 landings of up to 213 nm.
In the three such nets that were read, each M4 landing runs from the via
column to an M5 track two or three pitches away, where the router left both
windowed M5 tracks.

Detailed routing of the 850 MHz level ended with 0 violations (17,970,
1,733, 981, 42, 7, 6, 6, ..., 0). The main routing reaches the 111 trunk
nets that the pass left on any layer, so on the routed database the
classifier finds 3,772 shapes outside a stack on 173 of the 400 trunk nets,
up to 8.5 um long on M4, and excuses 4,064 landings in 1,474 stacks.

The trunk repair of the ECO
---------------------------

The ECO's first repair round took the 173 nets and routed them alone with
the same windows. Its router iterations took about five minutes each, with
1,890 markers after the first, so six rounds of a repair session and a
rerouting session each would have run for about three hours. That round was
stopped, and the build ran again with ``TRUNK_REPAIR_ROUNDS=0`` on the
command line, so its layout keeps the main routing's trunk wires.

The ECO repaired setup and hold at both corners (45 new or resized cells).
It first stopped at ``check_placement``: an upsized buffer, still locked,
overlapped a locked neighbour (DPL-0033), and ``flow/eco.tcl`` now frees each
cell whose master changed before legalizing (commit ``1f44798``). The
router's check rounds then freed one signal net beside the trunk and marked
no trunk net (777 and 775 markers on the block, as in earlier runs).

Own scripts
-----------

``make signoff`` ran the views, ``make check-views`` (PASS) and the own
scripts, which ended ``own-checks: FAIL: audit scan-sim compare-abstracts``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``audit``
     - FAIL: padding 0, clock layers 3,772, M7 reservation 0. 1,472 stacks with 4,058 landings are excused (M2 up to 0.046 um, M3 up to 0.051 um, M4 up to 0.115 um). The trunk has 28.3, 129.5 and 251.8 um of ``core_clk`` wire on M2, M3 and M4, against 19.7, 137.2 and 63.2 um in the eighth run, with up to 8.5 um in one M4 shape, on the nets that the main routing took.
   * - ``scan-sim``
     - FAIL: chain 15 (the 91 ``fab_clk`` flops, one more than before for the reset record) ends on ``u_ahb.hrdata[10]``, which takes its data from the core domain. The stitch does not yet keep such a flop off a chain's end.
   * - ``compare-abstracts``
     - FAIL: 391 of the 474 pins lie elsewhere than in release 1.0's abstract. The 850 MHz level places its pins in its own run, and the repaired netlist moved them. The grade places its pins from release 1.0 (``RELEASE_PINS``); the 850 MHz level does not yet.
   * - ``clock-report``
     - PASS: ``core_clk`` insertion 217.5 to 286.1 ps and skew 68.6 ps at SS, 129.2 to 182.0 ps and 52.8 ps at FF; register mean 250.4 ps (-7.4) at SS and 153.9 ps (-4.0) at FF
   * - ``vt-share``
     - PASS: SLVT 7.89% of 48,544 standard cells
   * - ``utilization``
     - PASS: 52.81% on the floorplan, 55.76% after routing
   * - ``instance-count``
     - 53,443 placed instances
   * - ``netlist-release``
     - PASS: digest ``5e78620...``, the reference
   * - ``xprop``, ``xprop-netlist``
     - PASS
   * - ``reset-starts``
     - PASS: 200 of 200 starts

Sign-off
--------

The own scripts' failure stopped ``make signoff`` before its ``signoff
run``, which then ran on the build with the heavy lock, ``signoff run
signoff/hwamei_voq.toml -j 8 --record``, in 29 minutes:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1614 s
           fail registers: 81 of 9966 registers' next states differ from the RTL: u_ahb.br_addr[10], u_ahb.br_addr[11], u_ahb.br_addr[2], u_ahb.br_addr[3], u_ahb.br_addr[4] and 76 more
   PASS  mutants      2 of 2 items passed, 1681 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=45556 ... cell_area_um2=7658.1 wire_length_um=4.4403e+05 power_mw=68.103 period_ns=1.176 setup_slack_ns=0.024698 hold_slack_ns=0.002742 timed_endpoints=44276 ...
   SIGNOFF FAIL hwamei_voq (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: routing with 0 violations, LVS by traced
connectivity, the deck on 52 of the 260 windows, setup +24.7 ps at SS and
hold +2.7 ps at FF, IR drop 2.17% (15.2 mV) and 68.1 mW, both estimates on
the typical-only SRAM views. The registers that ``rtl`` names are the AHB
slave's payload and reply registers and its request, whose loads follow the
slave's state register. The same netlist passed ``equiv`` against the
synthesized netlist, ``gatesim`` and the bench, and release 1.1's netlist,
with the AHB slave before the repair, passed ``rtl``. The cause was not
found in this work. The row stands in ``signoff/pending``, added after the
run. The rows that ``--record`` wrote into ``runs/signoff.csv`` are this
run's figures.

Not run
-------

- The grade's build reached detailed routing (0 violations) and was stopped
  so that the 850 MHz level's ECO and checks could take the heavy lock. The
  derivative was not laid out.
- The trunk repair rounds with via-stack windows, the 850 MHz level's pins
  from release 1.0, and a scan stitch that keeps a cross-domain capture off
  a chain's end.
- No further DRC draw on this layout.
