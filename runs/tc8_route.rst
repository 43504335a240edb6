Derivative: first routed run
============================

The derivative ``hwamei_voq_tc8`` was built from commit ``fadb8be`` with the
view scripts of ``a472704`` (``make views LEVEL=hwamei_voq_tc8``, 7 threads),
with its outline typed at 200.07 by 133.38 um. The flow ran from synthesis
to the hand-off views with no hand work, beside the 850 MHz level's build
and taking turns with it at the machine-wide lock. ``signoff run
signoff/hwamei_voq_tc8.toml -j 7`` then passed every check but ``record``,
which had no row for the level yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 232 s
   PASS  routing      6 of 6 items passed, 1153 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1900 s
   PASS  ir           2 of 2 items passed, 1936 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hwamei_voq_tc8: run once with --record, and commit it
   figures: bench_accept_pct=100 bench_dispatch_pct=100 bench_ack_fold_pct=94.788 bench_idle_latency_cycles=10 bench_ack_fold_pct_one_bank=15.372 synth_cells=53911 die_area_um2=26685 core_area_um2=25263 cell_area_um2=8801 wire_length_um=5.3826e+05 power_mw=69.335 period_ns=1.176 setup_slack_ns=0.019571 hold_slack_ns=0.00737 timed_endpoints=49166 exceptions=32 excepted_endpoints=5844 max_delays_ns=13.676
   SIGNOFF FAIL hwamei_voq_tc8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/hwamei_voq_tc8.toml -j 7 --record`` then ran on the
same database, wrote the level's 18 rows into ``runs/signoff.csv`` with the
same figures, and ended:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hwamei_voq_tc8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run that compares the figures with those rows has not been made yet.

The netlist testbench (sign-off's ``gatesim``) reads ``ID`` as ``NUM_TC`` 8
on the synthesized and the final netlist (row D3).

Timing
------

``scripts/path_classes.tcl`` read the sign-off run's own timing sessions.
Setup at SS in ``func``, and hold at FF in ``func`` and ``shift`` (the two
are the same, because the worst hold paths end at scan inputs, which both
modes time):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS, ``func``
     - Worst setup path (depth, largest fanout, skew)
     - Hold, FF
     - Worst hold path
   * - Register to register
     - +19.6 ps
     - ``u_queue.free_read[1]`` to ``u_queue.g_next[132].next_entry[5]`` (17, 125, -41.0 ps)
     - +9.0 ps
     - ``u_queue.g_free[135].free_word[5]`` to ``g_free[134].free_word[1]`` scan input
   * - Inputs
     - +339.2 ps
     - ``core_rst_n`` to its synchronizer
     - +9.0 ps
     - ``hwdata[9]`` to ``u_ahb.br_wdata[9]``
   * - Outputs
     - +117.1 ps
     - ``u_rst_sync_core.u_sync.q`` to ``disp_valid``
     - +46.2 ps
     - ``u_dispatch.disp_data[153]`` to ``disp_data[153]``
   * - Clock-gate enables
     - +39.6 ps
     - ``u_dispatch.pick_voq[4]`` to ``u_queue.g_next[36].u_cg_next`` (14, 19, -52.9 ps)
     - +11.2 ps
     - ``ack_valid`` to ``u_feedback.u_cg_ack``
   * - Into the SRAMs
     - +27.1 ps
     - ``u_queue.free_read[5]`` to ``u_store_ram_1_0`` ``waddr_in[3]`` (13, 39, -55.4 ps)
     - +7.4 ps
     - ``u_csr.gen_route[3].word[31]`` to ``u_route_ram_0`` ``wd_in[127]``
   * - Out of the SRAMs
     - +238.4 ps
     - ``u_est_ram_0`` ``rdata_out[11]`` to its ``wdata_in[14]``
     - +138.3 ps
     - ``u_route_ram_0`` ``rd_out[7]`` to ``u_lookup.sel_route[7]``
   * - Chase read into the VOQ heads
     - +21.1 ps
     - ``u_queue.chase_entry[2]`` to ``u_queue.g_voq[7].head[4]`` (15, 46, -35.6 ps)
     - +20.8 ps
     - ``u_queue.chase_entry[3]`` to a scan input
   * - Dispatcher loop
     - +101.0 ps
     - ``u_dispatch.g_vc[1].class_ready[7]`` to ``g_vc[6].class_ready[5]`` (15, 14, -43.0 ps)
     - +12.3 ps
     - a scan input of ``u_dispatch.disp_data``
   * - Free-list entry into the store
     - +27.1 ps
     - as into the SRAMs
     - +31.8 ps
     - ``u_queue.fresh_count[0]`` to ``u_store_ram_1_1`` ``waddr_in[0]``

The worst setup paths are the ones that the trial named. The free-list read
pointer reaches ``free_entry``'s loads (about 454 per bit) through a 256-way
select and a fan-out tree, and the clock reaches its endpoints 41.0 ps
before it reaches the pointer. The chase read into the 128 head and second registers is 1.5 ps behind it. The
dispatcher's loop, with its eight-way class pick, has +101.0 ps. Every
class meets at both corners, so no RTL change was made.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Placement (``tc8_trial.rst``)
     - After the clock tree
     - After detailed routing
     - Sign-off
   * - Setup WNS at SS
     - +69.1 ps, ideal clocks
     - +22.5 ps
     - +11.5 ps (flow's extraction)
     - +19.6 ps
   * - Hold WNS at FF
     - not timed
     - +2.3 ps
     - +4.2 ps
     - +7.4 ps

The ECO repaired 3 setup and 56 hold endpoints with 71 new or resized
cells. Its trunk repair took three rounds, and the second of its two check
rounds freed no net and marked no trunk net.

Clock tree and rules
--------------------

``make own-checks LEVEL=hwamei_voq_tc8`` passed every script:

.. code-block:: text

   audit: PASS: padding 0, clock_layers 0, m7_reservation 0
   insertion delay  min 226.1  mean 260.8  max 294.3 ps (limit 350)      (slow)
   skew             68.3 ps (limit 80)
   insertion delay  min 135.8  mean 162.2  max 194.1 ps (limit 350)      (fast)
   skew             58.3 ps (limit 80)
   vt_share: PASS: SLVT is 6.34% of the standard cells (limit 28%)
   utilization: 51.95% (target 52%)                                      (floorplan)
   utilization: 54.85% (target 52%)                                      (routed, reported)
   scan_shift: PASS: 16 chains shift, longest 733 flops
   xprop: PASS: no control output is unknown after the minimum resets    (RTL, then netlist)
   instance count: Placed instances                 62909 (estimated about 62,000)
   reset_starts: PASS: hreadyout high and hresp low through the fabric reset from all 200 starts
   own-checks: PASS

The register mean of ``core_clk`` is 260.8 ps at SS and 162.3 ps at FF. The
derivative is not a drop-in for release 1.0, so the mean is reported and not
held to 1.0's. Clock wire by layer (um):

.. code-block:: text

   clock      class        M2      M3      M4      M5      M6     total
   core_clk   trunk      17.4   141.8    68.8  3915.3  4328.1    8471.4
   core_clk   leaf     9360.3 15714.6  8197.8   231.4  1281.9   34786.1
   fab_clk    trunk       0.6     1.6     0.8    80.3    21.6     105.0
   fab_clk    leaf       45.4    58.5    10.0     0.0     0.0     113.9

``make check-views`` passed on the derivative's views, the hold models
included. The hold model lowers the clock-to-output by up to 181.6 ps at SS
and 95.6 ps at FF (``desc_ready``).

Power and IR drop
-----------------

Sign-off's power on ``test=workload`` at TT is 69.3 mW, 1.38 mW of it
leakage and 52.9 mW in the macros, and the static IR drop is 1.67%
(11.7 mV) on VDD and 1.65% (11.5 mV) on VSS. Both rest on the typical-only
SRAM views and the macro power of the configuration, so they are estimates.

The 850 MHz level beside it
---------------------------

The 850 MHz level was rebuilt from ``fadb8be`` beside the derivative, with
the view scripts of ``a472704`` (``make views``, 8 threads), to try the hold
models on a routed database. Its ``make check-views`` passed, and ``signoff
run signoff/hwamei_voq.toml -j 4`` ended ``SIGNOFF PASS`` with release 1.1's
figures exactly:

.. code-block:: text

   figures: bench_accept_pct=100 bench_dispatch_pct=100 bench_ack_fold_pct=94.788 bench_idle_latency_cycles=10 bench_ack_fold_pct_one_bank=15.372 synth_cells=45654 die_area_um2=24155 core_area_um2=22804 cell_area_um2=7629 wire_length_um=4.4752e+05 power_mw=67.948 period_ns=1.176 setup_slack_ns=0.041754 hold_slack_ns=0.009883 timed_endpoints=44272 exceptions=32 excepted_endpoints=4922 max_delays_ns=13.676
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make drc-windows`` places its deck's 52 clips on 52 distinct windows of
260. This is one draw; further draws were not run. Its own checks were not
run on this build.

What was not run
----------------

- Sign-off's DRC deck ran on 59 of the die's 294 windows (``make
  drc-windows LEVEL=hwamei_voq_tc8`` counts 59 distinct). The others were
  not run by the deck, and no further draw was made.
- Three mutants survive (row L3), within the bars.
- Sign-off's ``equiv`` and ``rtl`` compared with ``scan_en`` at 0 only; the
  scan chains are shifted by the own scan check.
- No timing at the chip level.
