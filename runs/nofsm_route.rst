Layout without FSM extraction, with release 1.0's pins
======================================================

These runs lay out the RTL of commit ``49eeb9a`` with the flow of commit
``9208fc2`` on the 850 MHz level and the grade. Against the layout of
``runs/stack_route.rst`` the flow changed in four ways:

- Synthesis runs without FSM extraction (``SYNTH_ARGS = -nofsm``, design
  review row F8).
- The 850 MHz level places its pins where release 1.0 has them
  (``flow/levels/release_1_0_pins.tcl``), as the grade did already.
- The scan stitch keeps a flop that captures from the other clock or from a
  port off a chain's end.
- The trunk pass also opens the M3 landing above a clock gate's M2 pin
  shapes.

Each level was built from its globally routed state of the last work onward
by ``make views TRUNK_REPAIR_ROUNDS=0`` (``make views LEVEL=hwamei_voq_950
TRUNK_REPAIR_ROUNDS=0``), the 850 MHz level on 8 threads and the grade on 7,
side by side, with the heavy sessions taking turns (``HEAVY_LOCK``). The
change of ``flow/config.mk`` reran both from synthesis. The own scripts and
``signoff run`` ran after the views, outside the heavy lock. The
derivative's build of the same commit reached global routing and was stopped
there so that the released levels could finish in this work.

The cause of the ``rtl`` failure
--------------------------------

The sign-off's ``rtl`` check on the layout of ``49eeb9a`` named 81 registers
of ``u_ahb`` and noted two registers of the final netlist with no partner,
``u_ahb.state[3]`` and ``u_ahb.state[4]``. The synthesis log of that build
shows Yosys's FSM pass, and its netlist holds five ``u_ahb.state`` flops for
the RTL's three: the pass had extracted the AHB slave's state register and
recoded it to one-hot. The registers that the check named are the state and
the registers whose next states it decodes. A Yosys run on ``voq_ahb`` alone
(``read_slang``, ``synth -flatten -run :fine``) found and recoded the FSM, and
with ``fsm_encoding = "none"`` on the register did not. The flow now passes
``-nofsm`` to ``synth`` for every register. The synthesized netlist has three
``u_ahb.state`` flops and 46,027 cells (sign-off's ``synth_cells``), 471 more
than with the extraction, and both levels give the same netlist, whose digest
is the new reference of ``make netlist-release``.

Netlist to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``hwamei_voq``
     - ``hwamei_voq_950``
   * - Pins from release 1.0
     - 472 placed where 1.0 has them
     - 472 placed where 1.0 has them
   * - Scan chain 15 (``fab_clk``)
     - 89 flops, ends on ``u_ahb.state[0]``
     - 89 flops, ends on ``u_ahb.state[1]``
   * - Floorplan utilization (``make utilization``)
     - 52.95%
     - 52.95%
   * - Slack after the tree (flow's estimate, margins 20 and 10 ps)
     - setup +24.9 ps, hold +8.3 ps
     - setup +15.4 ps, hold +2.4 ps

The floorplan reads 52.95% against 52.81% on the netlist with extraction; the
outline stays frozen.

Trunk pass and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Markers by trunk iteration
     - Trunk nets held
     - Left to the main routing
   * - ``hwamei_voq``
     - 1,125, 578, 541, 450, 441
     - 297 of 391
     - 94
   * - ``hwamei_voq_950``
     - 1,230, 658, 623, 509, 506
     - 280 of 396
     - 116

On the 850 MHz level, against the pass of ``runs/stack_route.rst`` (1,585
markers after iteration 0, 526 after iteration 4, 111 nets left), the new
pin places and the second M3 landing at clock-gate pins leave 94 nets to the
main routing. Detailed routing of the 850 MHz level ended with 0 violations
(12,295, 1,243, 606, 38, 5, 4, 4, 0). The ECO's session on the 850 MHz level
repaired setup and hold (50 new or resized cells, 43 of them hold buffers,
96 nets routed again), and the router's check round freed no net and marked
no trunk net (693 markers on the block, as in earlier runs). The grade's
detailed routing ended with 0 violations (12,221, 1,123, 571, 8, 0), its ECO
made 67 new or resized cells (52 hold buffers, 145 nets routed again), and
its check round freed and marked nothing (731 markers on the block).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``hwamei_voq``
     - ``hwamei_voq_950``
   * - ``audit``
     - FAIL: padding 0, clock layers 3,284 on 190 of 391 trunk nets, M7 reservation 0; 1,506 stacks with 3,973 landings excused; ``core_clk`` and ``fab_clk`` trunk shapes outside stacks 32.9, 96.4 and 156.4 um on M2, M3 and M4, longest 8.7 um on M4
     - FAIL: padding 0, clock layers 3,892 on 206 of 396 trunk nets, M7 reservation 0; 1,448 stacks with 3,848 landings excused; 29.0, 120.0 and 195.0 um on M2, M3 and M4, longest 13.0 um on M4
   * - ``clock-report``
     - PASS: ``core_clk`` insertion 223.7 to 285.6 ps, skew 61.9 ps at SS; 133.4 to 176.5 ps, 43.1 ps at FF; register mean 256.6 ps (-1.2) at SS, 156.6 ps (-1.3) at FF
     - PASS: insertion 224.0 to 284.5 ps, skew 60.5 ps at SS; 131.5 to 179.2 ps, 47.6 ps at FF; register mean 254.8 ps (-3.0) at SS, 155.6 ps (-2.3) at FF
   * - ``vt-share``
     - PASS: SLVT 8.69%
     - PASS: SLVT 9.33%
   * - ``utilization``
     - PASS: 52.95% on the floorplan, 55.66% after routing
     - REPORT (no tolerance for the grade): 52.95% and 55.90%
   * - ``scan-sim``
     - PASS: 16 chains shift, longest 658 flops
     - PASS: 16 chains shift, longest 658 flops
   * - ``xprop``, ``xprop-netlist``
     - PASS
     - PASS
   * - ``instance-count``
     - 53,704 placed instances
     - 54,095 placed instances
   * - ``reset-starts``
     - PASS: 200 of 200 starts
     - PASS: 200 of 200 starts
   * - ``netlist-release``
     - PASS: digest ``d5cf43e...``, the reference
     - PASS: the same digest
   * - ``compare-abstracts``
     - PASS: outline, pins, pin layers and positions equal to release 1.0's abstract, every reserved M7 track free
     - PASS: equal, 992 of 992 reserved tracks free
   * - ``check-views`` (run by ``make views``)
     - PASS
     - PASS

The clock-layer rule is not met on either level, and the rows stay in
``signoff/pending``. On the 850 MHz level the count fell from 3,772 to 3,284
shapes outside stacks, but on more nets (190 against 173): the main routing
still takes the nets that the trunk pass leaves, on any layer.

Sign-off
--------

The 850 MHz level's first run, ``signoff run signoff/hwamei_voq.toml -j 8
--record``, took 27 minutes:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1503 s
           fail pending/registers: nothing fails under the pending row hwamei_voq:rtl:registers: remove the row
           note: not a full proof: 3 of 31516 compare points rest on 20000 random cycles (u_select.cost_class[2], u_select.pick_class[2], u_select.term_class[2])
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hwamei_voq (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of ``rtl`` passed; it failed only because the row of
``signoff/pending`` for the old failure still stood. With the row removed,
the plain run, ``signoff run signoff/hwamei_voq.toml -j 8``, took 29 minutes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1717 s
           note: survivor 22 (all): rtl/voq_csr.sv:423: bit 21 of 'count + 32'(increment[i])' stuck at 0, in the logic of u_csr.gen_counter[5].count (Yosys's $add, pin Y, bit 21 of 32)
           note: survivor 28 (all): rtl/voq_clock_gate.sv:18: u_feedback.g_bank[0].u_fold_bank.g_slot[0].u_cg_slot.clk inverted at pin CLK of u_queue.g_next[52].u_cg_next.u_icg
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=46027 ... cell_area_um2=7635.3 wire_length_um=4.4808e+05 power_mw=67.911 period_ns=1.176 setup_slack_ns=0.019716 hold_slack_ns=0.010041 timed_endpoints=44282 ...
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +19.7 ps at SS and hold +10.0 ps at FF; routing has 0 violations,
LVS by traced connectivity is clean and the deck is clean on the 52 of the
260 windows it drew. IR drop is 2.02% (14.2 mV) on VDD and power 67.9 mW,
1.38 mW of it leakage, both estimates on the typical-only SRAM views. The
mutants are 28 of 30 and 20 of 20 control, with the two survivors of
limitation L3. The rows that ``--record`` wrote into ``runs/signoff.csv``
are this layout's figures.

The grade's run, ``signoff run signoff/hwamei_voq_950.toml -j 7 --record``,
took 32 minutes, with no pending row of its own for ``rtl``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1914 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=46027 ... cell_area_um2=7692 wire_length_um=4.5003e+05 power_mw=75.6 period_ns=1.052 setup_slack_ns=0.004771 hold_slack_ns=0.006341 timed_endpoints=44324 ...
   SIGNOFF PASS hwamei_voq_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.8 ps at SS against the grade's 1052 ps and hold +6.3 ps at FF,
both thinner than the 850 MHz level's and than the grade's release 1.1
figures (+24.4 and +10.0 ps). Routing has 0 violations, LVS is clean and the
deck is clean on its 52 windows. IR drop is 2.33% (16.3 mV) and power
75.6 mW, 1.38 mW of it leakage, estimates on the typical-only SRAM views. The
mutants are 28 of 30 and 20 of 20 control, with the same two survivors. The
grade was not run again without ``--record``, so its ``record`` check has
not compared these figures.

Memory
------

The 850 MHz level's own scripts and ``signoff run`` ran by hand, outside
the lock that the heavy sessions hold, beside the grade's ECO session.
Memory in use on the machine reached 47.8 GB, with 0.55 GB available.
``make signoff`` runs its own scripts and ``signoff run`` behind the lock.

Not run
-------

- The derivative on this commit: its build reached global routing (after
  the tree: setup +19.4 ps and hold +3.4 ps, the flow's estimate) and was
  stopped, so it has no layout, own scripts or sign-off on this commit.
- The trunk repair rounds with via-stack windows (about 25 minutes a round on
  the layout of ``49eeb9a``).
- Further draws of the DRC deck's windows on the grade. On the 850 MHz
  level, ``make drc-draw SEED=2`` to ``SEED=5`` each passed, and with the
  sign-off run's draw they covered 155 of the 260 windows (``make
  drc-windows``); 105 were not run.
- The mutants outside ``signoff run``'s own ``mutants`` check.

Pictures
--------

``layout.png`` (the README's) draws the 850 MHz level's hand-off database and
``layout_950_nofsm.png`` the grade's, each by ``make layout-picture``
(``LEVEL=hwamei_voq_950`` for the grade): macros, cells by unit and the
``core_clk`` trunk on M5 and M6.
