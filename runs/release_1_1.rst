Release 1.1
===========

Release 1.1 holds both levels of the block at commit ``517cf85``:
``hwamei_voq`` at 850 MHz (1176 ps), as in release 1.0, and the speed grade
``hwamei_voq_950`` at 950 MHz (1052 ps). Releases are named by commit, since
a clone need not carry tags.

The runs
--------

The commit was cloned twice afresh, each clone beside the locked limits
and with an empty build folder. ``make signoff`` ran in the first (850 MHz level, 8 threads) and
``make signoff LEVEL=hwamei_voq_950`` in the second (7 threads), side by
side, from 11:05 on the same machine: synthesis, floorplan, placement, clock
tree, global routing, the clock trunk pass, detailed routing, the ECO with
its trunk repair and check rounds, the final report and GDS, the hand-off
views with ``make check-views``, the own checks and ``signoff run``. The
sessions that take 15 GB or more, and each build's check round, held the
machine-wide lock, so one build waited for the other there. Memory in use on
the machine, sampled every 30 seconds, peaked at 42.8 GB of 47. Each trunk
check session of the ECO took the machine from under 10 GB to 40 to 42.8 GB
for about two minutes, with the other build's unlocked steps and a DRC draw
of the grade's run 2 (below) beside it. Neither run needed hand work.

The two ``--release`` runs ran side by side without the lock, since a
build's sign-off run had taken at most 16.4 GB on the machine: the grade's
from 15:58, beside the last four minutes of the 850 MHz level's sign-off
run, and the 850 MHz level's from 16:02. Memory in use then peaked at
21.0 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Then ``signoff run ... --release``
   * - ``hwamei_voq``
     - 4 h 57 min (``real 296m38s``), 11:05 to 16:02
     - 20 min (``real 20m10s``)
   * - ``hwamei_voq_950``
     - 4 h 36 min (``real 276m23s``), 11:05 to 15:41
     - 21 min (``real 21m18s``)

The times include the waits for the other build's sessions. Release 1.0's
clean run alone took 2 hours 19 minutes.

Verdict lines
-------------

``make signoff`` of ``hwamei_voq``:

.. code-block:: text

   own-checks: PASS
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_pct=100 bench_dispatch_pct=100 bench_ack_fold_pct=94.788 bench_idle_latency_cycles=10 bench_ack_fold_pct_one_bank=15.372 synth_cells=45654 die_area_um2=24155 core_area_um2=22804 cell_area_um2=7629 wire_length_um=4.4752e+05 power_mw=67.948 period_ns=1.176 setup_slack_ns=0.041754 hold_slack_ns=0.009883 timed_endpoints=44272 exceptions=32 excepted_endpoints=4922 max_delays_ns=13.676
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make exit 0

``signoff run signoff/hwamei_voq.toml --release``, in its own output folder
of the build:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1012 s
   PASS  lvs          7 of 7 items passed, 137 s
   PASS  drc          3 of 3 items passed, 1139 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 23263 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff exit 0

``make signoff LEVEL=hwamei_voq_950``:

.. code-block:: text

   own-checks: PASS
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_pct=100 bench_dispatch_pct=100 bench_ack_fold_pct=95.365 bench_idle_latency_cycles=10 bench_ack_fold_pct_one_bank=16.039 synth_cells=45654 die_area_um2=24155 core_area_um2=22804 cell_area_um2=7633 wire_length_um=4.4853e+05 power_mw=75.413 period_ns=1.052 setup_slack_ns=0.024449 hold_slack_ns=0.010012 timed_endpoints=44234 exceptions=32 excepted_endpoints=4916 max_delays_ns=13.552
   SIGNOFF PASS hwamei_voq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make exit 0

``signoff run signoff/hwamei_voq_950.toml --release``, in its own output
folder of the build:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 685 s
   PASS  lvs          7 of 7 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1199 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 23167 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hwamei_voq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff exit 0

Each release run's ``report.json`` reads verdict ``PASS`` with ``release``
true and no check left unrun. The grade's ``record`` check passed against
the rows that its run 2 wrote into ``runs/signoff.csv`` (``grade_950.rst``),
and the 850 MHz level's against release 1.0's rows. All four runs end
``SIGNOFF PASS``. The project has no pending list (neither
``signoff/pending`` nor ``tb/pending``), so no check and no bench row is
open (row G5).

The same layouts
----------------

- The 850 MHz level's final DEF and netlist (``6_final.def``,
  ``6_final.v``) equal those of release 1.0's clean run of ``0cb5361``
  line for line, leaving out their date lines, and every sign-off figure
  above equals release 1.0's (``release_1_0.rst``). Its synthesized netlist
  has release 1.0's digest (``make netlist-release``). No figure of this
  level differs from 1.0's, so none needs an explanation (row G3).
- The grade's final DEF and netlist equal those of its run 2 (scripts of
  ``d780cb6``, ``grade_950.rst``) in the same way, and ``strmcmp`` found
  the two GDS files equal. Its figures equal run 2's. The commits after
  ``d780cb6`` wrapped the flow's heavy steps and the check round in the
  machine-wide lock and changed documents and own checks, not the flow's
  settings.

Figures against the targets
---------------------------

Figures on SRAM paths, power and IR drop rest on the typical-only macro views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``hwamei_voq``, 850 MHz
     - ``hwamei_voq_950``, 950 MHz
     - Source
   * - Setup at SS, ``func``
     - WNS >= 0 at 1176 ps; at 1052 ps for the grade
     - +41.8 ps, TNS 0
     - +24.4 ps, TNS 0
     - ``signoff`` slack
   * - Hold at FF
     - WNS >= 0
     - +9.9 ps
     - +10.0 ps
     - ``signoff`` slack
   * - ``core_clk`` insertion delay, every sink
     - <= 350 ps
     - 231.8 to 286.2 ps at SS, 134.7 to 181.1 ps at FF
     - 221.3 to 279.9 ps at SS, 129.6 to 172.2 ps at FF
     - ``make clock-report``
   * - ``core_clk`` skew, every sink
     - <= 80 ps
     - 54.4 ps at SS, 46.5 ps at FF
     - 58.6 ps at SS, 42.6 ps at FF
     - ``make clock-report``
   * - Register mean clock arrival
     - within 10 ps of 257.8 ps (SS) and 157.9 ps (FF)
     - 257.8 ps, 157.9 ps
     - 256.6 ps (-1.2), 156.4 ps (-1.5)
     - ``make clock-report``
   * - SLVT share of the standard cells
     - <= 28%
     - 11.74%
     - 12.24%
     - ``make vt-share``
   * - Die, frozen outline
     - 190.35 x 126.90 um
     - 24,155.4 um2
     - 24,155.4 um2
     - ``signoff`` goals
   * - Utilization
     - 52% (850 MHz); reported for the grade
     - 52.83% on the floorplan, 55.63% after routing
     - 52.83% on the floorplan, 55.65% after routing
     - ``make utilization``
   * - Placed instances
     - about 50,000
     - 53,543
     - 53,549
     - ``make instance-count``
   * - Standard-cell area
     - none
     - 7,629 um2
     - 7,633 um2
     - ``signoff`` ``cell_area_um2``
   * - Product-rule audit
     - 0
     - padding 0, clock layers 0, M7 reservation 0
     - padding 0, clock layers 0, M7 reservation 0
     - ``make audit``
   * - Abstract against release 1.0's
     - equal pins, reserved M7 tracks free
     - equal
     - equal
     - ``make compare-abstracts``
   * - Static IR drop
     - <= 3% per rail
     - 2.21% (15.5 mV) VDD, 1.66% (11.6 mV) VSS (estimates)
     - 2.31% (16.1 mV) VDD, 1.77% (12.4 mV) VSS (estimates, 1.68 and 1.01 mW per SRAM)
     - ``signoff`` ir
   * - Power, ``test=workload`` at TT
     - none
     - 67.9 mW, 1.39 mW of it leakage (estimate)
     - 75.4 mW, 1.40 mW of it leakage (estimate)
     - ``signoff`` power
   * - Routing, LVS, DRC
     - clean
     - 0 violations, 0 of 49,672 nets open; LVS clean by traced connectivity (the kit has no LVS deck); no deck marker outside the rules that stock blocks break, on the windows drawn
     - 0 violations, 0 of 49,678 nets open; the same for LVS and the deck
     - ``signoff`` routing, lvs, drc
   * - Sustained accept and dispatch rate
     - >= 99.9%
     - 100%, 100%
     - 100%, 100%
     - ``signoff`` bench
   * - Acknowledgments folded
     - none
     - 94.8% (random groups), 15.4% (one bank)
     - 95.4%, 16.0%
     - ``signoff`` bench
   * - Idle latency
     - <= 14 cycles
     - 10
     - 10
     - ``signoff`` bench
   * - Coverage
     - >= 90% lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
     - ``signoff`` coverage
   * - Mutants
     - 85% of 30, 70% of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - ``signoff`` mutants

Own scripts
-----------

All passed in both runs (``make own-checks`` and ``make check-views``, run
by ``make signoff``). The 850 MHz level:

.. code-block:: text

   audit: PASS: padding 0, clock_layers 0, m7_reservation 0
   audit: PASS: the abstract keeps every reserved M7 track free
   register mean    257.8 ps, -0.0 ps from the target 257.8 ps (limit 10)
   clock_tree: PASS at slow
   register mean    157.9 ps, +0.0 ps from the target 157.9 ps (limit 10)
   clock_tree: PASS at fast
   vt_share: PASS: SLVT is 11.74% of the standard cells (limit 28%)
   utilization: PASS
   instance count: Placed instances                 53543 (planned about 50,000)
   scan_shift: PASS: 16 chains shift, longest 658 flops
   xprop: PASS: no control output is unknown after the minimum resets
   reset_starts: PASS: hreadyout high and hresp low through the fabric reset from all 200 starts
   netlist_digest: PASS: equal to the released netlist
   abstracts: PASS: outline, pins, pin layers and positions are equal, and every reserved M7 track free in the reference is free in the other
   own-checks: PASS
   check-views: PASS

The grade:

.. code-block:: text

   audit: PASS: padding 0, clock_layers 0, m7_reservation 0
   audit: PASS: the abstract keeps every reserved M7 track free
   register mean    256.6 ps, -1.2 ps from the target 257.8 ps (limit 10)
   clock_tree: PASS at slow
   register mean    156.4 ps, -1.5 ps from the target 157.9 ps (limit 10)
   clock_tree: PASS at fast
   vt_share: PASS: SLVT is 12.24% of the standard cells (limit 28%)
   utilization: 55.65% (target 52%)
   utilization: REPORT: no tolerance given, figures only
   instance count: Placed instances                 53549 (planned about 50,000)
   scan_shift: PASS: 16 chains shift, longest 658 flops
   xprop: PASS: no control output is unknown after the minimum resets
   reset_starts: PASS: hreadyout high and hresp low through the fabric reset from all 200 starts
   netlist_digest: PASS: equal to the released netlist
   abstracts: PASS: outline, pins, pin layers and positions are equal, and every reserved M7 track free in the reference is free in the other
   own-checks: PASS
   check-views: PASS

The grade's clock wire by layer (``make audit``): trunk 3,346.6 um on M5
and 3,660.1 um on M6, 210.5 um on M2 to M4 at its pins and vias; leaves
28,184.9 um, mostly on M2 to M4.

What was not run
----------------

- Sign-off's DRC deck runs on 52 of the die's 260 windows, which it draws.
  For the 850 MHz level, whose layout equals release 1.0's, the 27 draws on
  release 1.0's build stand (``release_1_0.rst``); no more were run. For the
  grade, 30 more draws (``--only drc --seed`` 6 to 35) ran on run 2's build
  during the release runs, beside the four of ``grade_950.rst`` (seeds 2 to
  5), and every draw passed. Since the release layout equals run 2's, they
  apply to it. The distinct windows that these draws reach were not counted,
  and the windows outside them were not run by the deck. Sign-off's routing
  check and LVS read the whole block.
- Sign-off's ``equiv`` and ``rtl`` checks compared with ``scan_en`` at 0
  only and left the 16 ``scan_out`` outputs out, and 3 of 31,510 compare
  points of ``rtl`` rest on 20,000 random cycles rather than a proof (its
  notes). The scan chains are shifted by the own scan check.
- Two mutants stand in both levels (L3 in ``doc/design_review.rst``).
- No timing at the chip level: each level is one flat block, and its views
  were checked against the block alone.
- ``runs/signoff.csv`` was not renewed: each ``record`` check found its
  figures within 2% of the file's.
- ``make model`` (the Murphi models) is outside CI and ``make signoff`` and
  was not run here.
- CI did not run on ``517cf85`` itself. It ran on ``ef221d3``, which
  differs from ``517cf85`` only in documents and run records, and passed in
  1,279 s (21 min 19 s) with both levels' benches, flows through placement
  and early sign-off.
