Layout of every level with the ERROR response completed in reset
===============================================================

These runs lay out the RTL of commit ``e3b24d2`` on all three levels. Against
``runs/nofsm_route.rst`` the RTL changed in one place: in fabric reset, the
AHB slave in the first cycle of an ERROR response gives the second cycle
(design review row F11). The flow is that of ``9208fc2``, with one stage
added after the layouts were read (``flow/clock_mean.tcl``, row F12).

Each level was built from synthesis by ``make views TRUNK_REPAIR_ROUNDS=0``
(``LEVEL=hwamei_voq_950`` and ``LEVEL=hwamei_voq_tc8`` for the others), the
850 MHz level on 8 threads and the others on 7, all three side by side, with
at most two of the large sessions (trunk pass, detailed routing, ECO) at a
time and the router's check of the whole block alone. Then ``make
own-checks`` and ``signoff run ... --record``.

Two things went wrong on the way and are part of these runs:

- The 850 MHz level's first check round was killed by the kernel for memory
  (the check session reached 30 GB beside the derivative's detailed routing).
  The eco target's remaining steps were run again from that round, in the
  order the target gives, so the result is what the target makes.
- The 850 MHz level's routed register mean of ``core_clk`` was 247.2 ps at
  SS, -10.6 ps from release 1.0's, and ``make clock-report`` failed. The new
  stage brought it back (below); the first ``signoff run`` of the level was
  stopped before the stage and its views, own scripts and ``signoff run``
  were run again.

Testbench
---------

With the lock copied, ``test=reset_fab`` starts fabric resets under
misaligned ``WEIGHT`` writes taken at the first three fabric edges after the
fall. On the RTL of ``04ae47f`` it failed with 4 errors (each write at the
second edge ended OKAY, its ERROR response cut after the first cycle). On
``e3b24d2`` ``make bench`` passes 16 of 16 on each level, each write ends
ERROR (no wait state at the first and second edge, one at the third), and
``make reset-starts`` passes 200 of 200 starts.

Netlist to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``hwamei_voq``
     - ``hwamei_voq_950``
     - ``hwamei_voq_tc8``
   * - Synthesized cells (sign-off's ``synth_cells``)
     - 45,809
     - 45,809
     - 53,864
   * - Scan chain 15 (``fab_clk``)
     - 89 flops, ends on ``u_ahb.state[2]``
     - 89 flops, ends on ``u_ahb.held``
     - 89 flops, ends on ``u_ahb.br_req``
   * - Floorplan utilization (``make utilization``)
     - 52.97%
     - 52.97%
     - 51.90%
   * - Slack after the tree (flow's estimate, margins 20 and 10 ps)
     - setup +21.2 ps, hold +9.1 ps
     - setup -17.7 ps, hold +8.0 ps
     - setup +20.8 ps, hold +8.5 ps
   * - Register mean at SS after the tree (flow's estimate)
     - 253.4 ps
     - 256.5 ps
     - 270.6 ps

Both released levels give the same netlist (digest ``bd776cb...``), the new
reference of ``make netlist-release``.

Trunk pass and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Markers by trunk iteration
     - Trunk nets held
     - Left to the main routing
     - Detailed routing, violations by iteration
     - ECO
   * - ``hwamei_voq``
     - 1,365, 602, 590, 438, 432
     - 296 of 401
     - 105
     - 18,734, 1,890, 1,066, 4, 0
     - 54 new or resized cells (52 hold buffers), 108 nets routed again
   * - ``hwamei_voq_950``
     - 1,510, 690, 659, 558, 548
     - 289 of 386
     - 97
     - 18,665, 1,814, 973, 40, 6, ... 0 (23 iterations)
     - 68 new or resized cells (62 hold buffers), 135 nets routed again
   * - ``hwamei_voq_tc8``
     - 1,198, 653, 634, 532, 525
     - 308 of 424
     - 116
     - 21,669, 2,157, 1,283, 46, 7, 7, 0
     - 79 new or resized cells (67 hold buffers), 162 nets routed again

The router's check rounds freed 2 signal nets beside the trunk on the 850
MHz level (then none), 4 and 2 on the grade (then none) and 4 and 2 on the
derivative (then none), and marked no trunk net; 728 to 811 markers remain
on the block in the check's own count, as in earlier runs, while the
sign-off's routing check finds 0.

Register mean
-------------

``make clock-report`` on the 850 MHz layout read a ``core_clk`` register
mean of 247.2 ps at SS, -10.6 ps from release 1.0's 257.8 ps (limit 10 ps),
and 151.3 ps (-6.6) at FF. The tree's estimate after CTS was 253.4 ps; the
routed clock wires made it faster. ``flow/clock_mean.tcl``, run in the eco
target after the check rounds, swapped the two buffers that ``core_clk``
drives (``delaybuf_0_6337`` and ``clkbuf_0_core_clk``, BUFx12f) from LVT to
RVT, which adds the same delay to every sink and changes no wire: 258.6 ps
in the stage's own timing, and 258.7 ps (+0.9) at SS and 155.7 ps (-2.2) at
FF in ``make clock-report``. The grade read -8.6 ps and -5.3 ps, within the
bound, and the stage left it as it was; the derivative has no target.

The stage of these runs timed the clock from the SPEF that the flow wrote
before the ECO. Since the trunk repair rounds route trunk nets again after
that extraction, the committed stage extracts the database as it stands.
Run on a copy of the 850 MHz ECO result with the two root buffers set back
to LVT, the committed stage read 247.2 ps, swapped the same two buffers and
read 258.6 ps, as the stage of the runs did (51 s on 2 threads).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``hwamei_voq``
     - ``hwamei_voq_950``
     - ``hwamei_voq_tc8``
   * - ``audit``
     - FAIL: padding 0, clock layers 3,982 on 221 of 401 trunk nets, M7 reservation 0; 1,422 stacks with 3,755 landings excused; trunk shapes outside stacks 27.0, 125.0 and 177.4 um on M2, M3 and M4, longest 5.8 um on M4
     - FAIL: padding 0, clock layers 3,623 on 200 of 386 trunk nets, M7 reservation 0; 1,412 stacks with 3,733 landings excused; 23.1, 94.7 and 202.2 um on M2, M3 and M4, longest 12.2 um on M4
     - FAIL: padding 0, clock layers 4,143 on 216 of 424 trunk nets, M7 reservation 0; 1,544 stacks with 4,086 landings excused; 32.3, 134.2 and 201.3 um on M2, M3 and M4, longest 8.8 um on M4
   * - ``clock-report``
     - PASS: insertion 222.8 to 282.4 ps, skew 59.6 ps at SS; 127.5 to 170.4 ps, 42.9 ps at FF; register mean 258.7 ps (+0.9) at SS, 155.7 ps (-2.2) at FF
     - PASS: insertion 215.5 to 280.1 ps, skew 64.6 ps at SS; 128.0 to 183.4 ps, 55.5 ps at FF; register mean 249.2 ps (-8.6) at SS, 152.6 ps (-5.3) at FF
     - PASS: insertion 227.4 to 282.0 ps, skew 54.6 ps at SS; 136.6 to 176.2 ps, 39.6 ps at FF; register mean 258.3 ps at SS, 160.0 ps at FF (reported; not a drop-in)
   * - ``vt-share``
     - PASS: SLVT 6.42%
     - PASS: SLVT 7.14%
     - PASS: SLVT 8.16%
   * - ``utilization``
     - PASS: 52.97% on the floorplan, 55.82% after routing
     - REPORT (no tolerance for the grade): 52.97% and 55.80%
     - PASS: 51.90% and 54.51%
   * - ``scan-sim``
     - PASS: 16 chains shift, longest 658 flops
     - PASS: 16 chains shift, longest 658 flops
     - PASS: 16 chains shift, longest 733 flops
   * - ``xprop``, ``xprop-netlist``
     - PASS
     - PASS
     - PASS
   * - ``instance-count``
     - 53,598 placed instances
     - 53,881 placed instances
     - 62,016 placed instances
   * - ``reset-starts``
     - PASS: 200 of 200 starts
     - PASS: 200 of 200 starts
     - PASS: 200 of 200 starts
   * - ``netlist-release``
     - PASS: digest ``bd776cb...``, the reference
     - PASS: the same digest
     - not run: the derivative has no released netlist
   * - ``compare-abstracts``
     - PASS: equal to release 1.0's abstract, every reserved M7 track free
     - PASS: equal, every reserved M7 track free
     - not run: not a drop-in
   * - ``check-views`` (run by ``make views``)
     - PASS
     - PASS
     - PASS

The clock-layer rule is met on no level, and each level's row stays in
``signoff/pending``. The cause is the one found in ``runs/stack_route.rst``:
the trunk pass's via-stack windows end with markers on about a quarter of
the trunk nets (105, 97 and 116), which the main routing then routes on any
layer, and on held nets some M4 landings run to M5 tracks beyond the window.
The attempts on the windows are in ``runs/stack_route.rst`` and
``runs/nofsm_route.rst``; the trunk repair rounds (about 25 minutes a round)
were not run.

Sign-off
--------

Each level ran ``signoff run signoff/LEVEL.toml --record`` on its built folder
(7 or 8 threads), which wrote the level's rows of ``runs/signoff.csv``, and
then a plain ``signoff run ... -j 5 --out build/signoff_plain/LEVEL``, the
three side by side, whose ``record`` check compared the figures with those
rows. Both runs of a level gave the same figures (the simulation's own time
aside). The plain runs' verdict lines:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hwamei_voq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hwamei_voq_tc8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hwamei_voq``
     - ``hwamei_voq_950``
     - ``hwamei_voq_tc8``
   * - Setup at SS, ``func``
     - +33.4 ps
     - +27.1 ps
     - +24.7 ps
   * - Hold at FF
     - +8.3 ps
     - +9.9 ps
     - +10.0 ps
   * - Cell area (``cell_area_um2``)
     - 7,673.1 um2
     - 7,667.5 um2
     - 8,715.1 um2
   * - Power, ``test=workload`` at TT (an estimate)
     - 68.0 mW, 1.37 mW leakage
     - 75.4 mW, 1.37 mW leakage
     - 68.8 mW, 1.39 mW leakage
   * - Static IR drop (an estimate)
     - 2.13% (14.9 mV)
     - 2.47% (17.3 mV)
     - 1.78% (12.4 mV)
   * - DRC deck, windows run
     - 52 of 260, clean
     - 52 of 260, clean
     - 59 of 294, clean
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - Time of the ``--record`` run
     - 30 min (8 threads)
     - 28.5 min (7 threads)
     - 35.6 min (7 threads)
   * - Time of the plain run, three side by side
     - 33 min (5 threads)
     - 37 min (5 threads)
     - 39 min (5 threads)

The ``rtl`` check passes on each level and notes that 3 of its 31,516 compare
points (``u_select.cost_class[2]``, ``pick_class[2]`` and ``term_class[2]``)
rest on 20,000 random cycles instead of a proof. The mutant survivors are 22
and 28 on the released levels (bit 21 of an acknowledgment counter, and the
clock inverted at the gate of next-pointer word 52) and 25, 97 and 100 on the derivative
(the same counter bit, and two faults in single VOQs).

Pictures
--------

``layout.png`` (the README's) draws the 850 MHz level's hand-off database,
``layout_950_error.png`` the grade's and ``layout_tc8_error.png`` the
derivative's, each by ``make layout-picture``: macros, cells by unit and the
``core_clk`` trunk on M5 and M6.
