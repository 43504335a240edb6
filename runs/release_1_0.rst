Release 1.0
===========

Release 1.0 of ``hwamei_voq`` is commit ``0cb5361``. Releases are named by
commit, since a clone need not carry tags.

The run
-------

The commit was cloned afresh, beside the locked limits,
with an empty build folder, and ``make signoff`` ran there on 8 threads:
synthesis, floorplan, placement, clock tree, global routing, the clock trunk
pass, detailed routing, the ECO with the trunk repair and check rounds, the
final report and GDS, the hand-off views with ``make check-views``, the own
checks and ``signoff run``. It took 2 hours 19 minutes (``real 138m35s``) and
needed no hand work. Then ``signoff run signoff/hwamei_voq.toml --release``
ran on the same build, with its own output folder.

On the way: no global-routing overflow, 0 detailed-routing violations, worst
setup slack +42.5 ps and hold +3.1 ps after routing, 72 hold buffers in the
ECO, and 0 trunk shapes off M5 and M6 after the third repair round. The
repair and check rounds are in ``closure_route.rst`` (Clean run of 0cb5361).

Verdict lines
-------------

``make signoff`` (``build/signoff/hwamei_voq``):

.. code-block:: text

   record       20 of 20 items passed
   figures: bench_accept_pct=100 bench_dispatch_pct=100 bench_ack_fold_pct=94.788 bench_idle_latency_cycles=10 bench_ack_fold_pct_one_bank=15.372 synth_cells=45654 die_area_um2=24155 core_area_um2=22804 cell_area_um2=7629 wire_length_um=4.4752e+05 power_mw=67.948 period_ns=1.176 setup_slack_ns=0.041754 hold_slack_ns=0.009883 timed_endpoints=44272 exceptions=32 excepted_endpoints=4922 max_delays_ns=13.676
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make exit 0

``signoff run signoff/hwamei_voq.toml --release`` (``build/signoff/release``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 563 s
   PASS  lvs          7 of 7 items passed, 116 s
   PASS  drc          3 of 3 items passed, 859 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hwamei_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff exit 0

Its ``report.json`` reads verdict ``PASS`` with ``release`` true and no
check left unrun. It took 15 minutes 36 seconds.

Figures against the targets
---------------------------

Figures on SRAM paths, power and IR drop rest on the typical-only macro views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Source
   * - Setup at SS, ``func``
     - WNS >= 0
     - +41.8 ps, TNS 0
     - ``signoff`` slack
   * - Hold at FF
     - WNS >= 0
     - +9.9 ps
     - ``signoff`` slack
   * - ``core_clk`` insertion delay, every sink
     - <= 350 ps
     - 231.8 to 286.2 ps at SS, 134.7 to 181.1 ps at FF
     - ``make clock-report``
   * - ``core_clk`` skew, every sink
     - <= 80 ps
     - 54.4 ps at SS, 46.5 ps at FF
     - ``make clock-report``
   * - Register mean clock arrival
     - none
     - 257.8 ps at SS, 157.9 ps at FF
     - ``make clock-report``
   * - SLVT share of the standard cells
     - <= 28%
     - 11.74%
     - ``make vt-share``
   * - Die, frozen outline
     - 190.35 x 126.90 um
     - 24,155.4 um2
     - ``signoff`` goals
   * - Utilization
     - 52%
     - 52.83% on the floorplan, 55.63% after routing
     - ``make utilization``
   * - Placed instances
     - about 50,000
     - 53,543
     - ``make instance-count``
   * - Product-rule audit
     - 0
     - padding 0, clock layers 0, M7 reservation 0; the abstract keeps every reserved M7 track free
     - ``make audit``
   * - Static IR drop
     - <= 3% per rail
     - 2.21% (15.5 mV) on VDD, 1.66% (11.6 mV) on VSS (estimates)
     - ``signoff`` ir
   * - Power, ``test=workload`` at TT
     - none
     - 67.9 mW, 1.39 mW of it leakage (estimate)
     - ``signoff`` power
   * - Routing, LVS, DRC
     - clean
     - 0 router violations, 0 of 49,672 signal nets open; LVS clean by traced connectivity (the kit has no LVS deck); no deck marker outside the rules that stock blocks break
     - ``signoff`` routing, lvs, drc
   * - Sustained accept and dispatch rate
     - >= 99.9%
     - 100%, 100%
     - ``signoff`` bench
   * - Acknowledgments folded
     - none
     - 94.8% (random groups), 15.4% (one bank)
     - ``signoff`` bench
   * - Idle latency
     - <= 14 cycles
     - 10
     - ``signoff`` bench
   * - Coverage
     - >= 90% lines and branches
     - 99.7%, 99.6%
     - ``signoff`` coverage
   * - Mutants
     - 85% of 30, 70% of 20
     - 28 of 30, 20 of 20
     - ``signoff`` mutants

Worst paths by class
--------------------

The worst paths of each class on the release database, as sign-off timed it
(its layout, extracted parasitics, Liberty and constraints, read again by
``scripts/path_classes.tcl`` from ``build/signoff/hwamei_voq``). Each line
gives the slack, the cells between launch and capture (depth), the capture
clock's latency less the launch clock's (skew, ``port`` where one end is a
port) and the start and end points. The classes are register to register,
from inputs, to outputs, clock-gate enables, into the SRAMs and out of them.

Setup at SS in ``func``:

.. code-block:: text

   PATH register     41.8 ps  depth 16  skew  -46.1 ps  u_queue.chase_entry[0]$_DFF_P_/QN -> u_queue.g_voq[30].head[6]$_DFFE_PP_/D
   PATH register     46.8 ps  depth 16  skew  -44.1 ps  u_queue.chase_entry[0]$_DFF_P_/QN -> u_queue.g_voq[31].head[6]$_DFFE_PP_/D
   PATH register     60.3 ps  depth 15  skew  -45.9 ps  u_queue.chase_entry[0]$_DFF_P_/QN -> u_queue.g_voq[30].second[6]$_DFF_P_/D
   PATH input       299.3 ps  depth  4  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split10/ENA
   PATH input       302.9 ps  depth  4  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split8/ENA
   PATH input       318.6 ps  depth  4  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split11/ENA
   PATH output      154.7 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> disp_valid
   PATH output      238.9 ps  depth  2  skew   port ps  u_dispatch.disp_data[0]$_DFF_P_/QN -> disp_data[0]
   PATH output      250.4 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> desc_ready
   PATH gate         72.9 ps  depth 16  skew  -82.2 ps  u_ingress.skid_count[1]$_SDFF_PP0_/QN -> u_feedback.g_bank[0].u_fold_bank.g_slot[4].u_cg_slot.u_icg/ENA
   PATH gate         74.6 ps  depth 16  skew  -82.6 ps  u_ingress.skid_count[1]$_SDFF_PP0_/QN -> u_feedback.g_bank[0].u_fold_bank.g_slot[4].u_cg_slot.u_icg_split1/ENA
   PATH gate         76.8 ps  depth 16  skew  -79.1 ps  u_ingress.skid_count[1]$_SDFF_PP0_/QN -> u_feedback.g_bank[0].u_fold_bank.g_slot[4].u_cg_slot.u_icg_split3/ENA
   PATH into_sram    90.8 ps  depth 14  skew  -44.9 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_0_0.u_macro/wen_in
   PATH into_sram    95.3 ps  depth 16  skew  -51.6 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_1_1.u_macro/waddr_in[4]
   PATH into_sram    97.7 ps  depth 14  skew  -33.4 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_1_2.u_macro/waddr_in[3]
   PATH from_sram   281.7 ps  depth 14  skew  -31.9 ps  u_lookup.u_est_ram_1.u_macro/rdata_out[23] -> u_lookup.u_est_ram_1.u_macro/wdata_in[23]
   PATH from_sram   296.7 ps  depth 14  skew  -31.0 ps  u_lookup.u_est_ram_0.u_macro/rdata_out[41] -> u_lookup.u_est_ram_0.u_macro/wdata_in[45]
   PATH from_sram   301.5 ps  depth 14  skew  -31.0 ps  u_lookup.u_est_ram_0.u_macro/rdata_out[30] -> u_lookup.u_est_ram_0.u_macro/wdata_in[28]
   worst slack max 41.8

Hold at FF in ``func``:

.. code-block:: text

   PATH register      9.9 ps  depth  1  skew  +29.8 ps  u_select.cost_desc[101]$_DFF_P_/QN -> u_select.pick_desc[101]$_DFF_P_/D
   PATH register     10.0 ps  depth  0  skew  +25.2 ps  u_queue.g_next[151].next_entry[1]$_DFF_P_/QN -> u_queue.g_next[157].next_entry[3]$_DFF_P_/SI
   PATH register     10.0 ps  depth  0  skew  +29.2 ps  u_queue.g_next[17].next_entry[1]$_DFF_P_/QN -> u_queue.g_next[20].next_entry[6]$_DFF_P_/SI
   PATH input         9.9 ps  depth  3  skew   port ps  haddr[5] -> u_ahb.br_addr[5]$_DFF_P_/D
   PATH input        10.0 ps  depth  3  skew   port ps  haddr[6] -> u_ahb.br_addr[6]$_DFF_P_/D
   PATH input        10.2 ps  depth  2  skew   port ps  desc_data[119] -> u_ingress.port_desc[119]$_DFF_P_/D
   PATH output       47.6 ps  depth  2  skew   port ps  u_dispatch.disp_data[101]$_DFF_P_/QN -> disp_data[101]
   PATH output       47.6 ps  depth  2  skew   port ps  u_dispatch.disp_data[140]$_DFF_P_/QN -> disp_data[140]
   PATH output       47.7 ps  depth  2  skew   port ps  u_dispatch.disp_data[105]$_DFF_P_/QN -> disp_data[105]
   PATH gate         35.6 ps  depth  2  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg/ENA
   PATH gate         37.0 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg_split1/ENA
   PATH gate         37.4 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg/ENA
   PATH into_sram    10.1 ps  depth  1  skew   -2.9 ps  u_select.enq_word[18]$_DFF_P_/QN -> u_queue.u_store_ram_0_0.u_macro/wdata_in[18]
   PATH into_sram    10.1 ps  depth  1  skew   -5.1 ps  u_select.enq_word[24]$_DFF_P_/QN -> u_queue.u_store_ram_0_0.u_macro/wdata_in[24]
   PATH into_sram    10.4 ps  depth  3  skew  +16.1 ps  u_csr.gen_route[3].word[2]$_SDFF_PP0_/QN -> u_lookup.u_route_ram_0.u_macro/wd_in[98]
   PATH from_sram   147.2 ps  depth  0  skew  +44.6 ps  u_lookup.u_route_ram_0.u_macro/rd_out[13] -> u_lookup.sel_route[13]$_DFF_P_/D
   PATH from_sram   147.4 ps  depth  0  skew  +44.6 ps  u_lookup.u_route_ram_0.u_macro/rd_out[14] -> u_lookup.sel_route[14]$_DFF_P_/D
   PATH from_sram   147.5 ps  depth  0  skew  +44.6 ps  u_lookup.u_route_ram_0.u_macro/rd_out[9] -> u_lookup.sel_route[9]$_DFF_P_/D
   worst slack min 9.9

Hold at FF in ``shift``:

.. code-block:: text

   PATH register      9.9 ps  depth  1  skew  +29.8 ps  u_select.cost_desc[101]$_DFF_P_/QN -> u_select.pick_desc[101]$_DFF_P_/D
   PATH register     10.0 ps  depth  0  skew  +25.2 ps  u_queue.g_next[151].next_entry[1]$_DFF_P_/QN -> u_queue.g_next[157].next_entry[3]$_DFF_P_/SI
   PATH register     10.0 ps  depth  0  skew  +29.2 ps  u_queue.g_next[17].next_entry[1]$_DFF_P_/QN -> u_queue.g_next[20].next_entry[6]$_DFF_P_/SI
   PATH input         9.9 ps  depth  3  skew   port ps  haddr[5] -> u_ahb.br_addr[5]$_DFF_P_/D
   PATH input        10.0 ps  depth  3  skew   port ps  haddr[6] -> u_ahb.br_addr[6]$_DFF_P_/D
   PATH input        10.2 ps  depth  2  skew   port ps  desc_data[119] -> u_ingress.port_desc[119]$_DFF_P_/D
   PATH output       47.6 ps  depth  2  skew   port ps  u_dispatch.disp_data[101]$_DFF_P_/QN -> disp_data[101]
   PATH output       47.6 ps  depth  2  skew   port ps  u_dispatch.disp_data[140]$_DFF_P_/QN -> disp_data[140]
   PATH output       47.7 ps  depth  2  skew   port ps  u_dispatch.disp_data[105]$_DFF_P_/QN -> disp_data[105]
   PATH gate         35.6 ps  depth  2  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg/ENA
   PATH gate         37.0 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg_split1/ENA
   PATH gate         37.4 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg/ENA
   PATH into_sram    10.1 ps  depth  1  skew   -2.9 ps  u_select.enq_word[18]$_DFF_P_/QN -> u_queue.u_store_ram_0_0.u_macro/wdata_in[18]
   PATH into_sram    10.1 ps  depth  1  skew   -5.1 ps  u_select.enq_word[24]$_DFF_P_/QN -> u_queue.u_store_ram_0_0.u_macro/wdata_in[24]
   PATH into_sram    10.4 ps  depth  3  skew  +16.1 ps  u_csr.gen_route[3].word[2]$_SDFF_PP0_/QN -> u_lookup.u_route_ram_0.u_macro/wd_in[98]
   PATH from_sram   147.2 ps  depth  0  skew  +44.6 ps  u_lookup.u_route_ram_0.u_macro/rd_out[13] -> u_lookup.sel_route[13]$_DFF_P_/D
   PATH from_sram   147.4 ps  depth  0  skew  +44.6 ps  u_lookup.u_route_ram_0.u_macro/rd_out[14] -> u_lookup.sel_route[14]$_DFF_P_/D
   PATH from_sram   147.5 ps  depth  0  skew  +44.6 ps  u_lookup.u_route_ram_0.u_macro/rd_out[9] -> u_lookup.sel_route[9]$_DFF_P_/D
   worst slack min 9.9

The worst setup path runs from the chase register into the VOQ head
registers through the 256-way next-pointer read, 16 cells deep. Its launch
register is clocked from the ungated register branch and its capture
registers behind a VOQ clock gate, 46 ps earlier. Hold in ``shift`` equals
hold in ``func``, since the data inputs of the scan flops are still timed
for hold with ``scan_en`` high, and the worst of them sit at the ECO's 10 ps
margin.

Own scripts
-----------

All passed in the run (``make own-checks`` and ``make check-views``, run by
``make signoff``):

.. code-block:: text

   audit: PASS: padding 0, clock_layers 0, m7_reservation 0
   audit: PASS: the abstract keeps every reserved M7 track free
   clock_tree: PASS at slow
   clock_tree: PASS at fast
   vt_share: PASS: SLVT is 11.74% of the standard cells (limit 28%)
   utilization: PASS
   scan_shift: PASS: 16 chains shift, longest 658 flops
   xprop: PASS: no control output is unknown after the minimum resets
   reset_starts: PASS: hreadyout high and hresp low through the fabric reset from all 200 starts
   own-checks: PASS
   check_views_timing: PASS at slow
   check_views_timing: PASS at fast
   check-views: PASS

Figures that differ from the closure ECO (``build/signoff/full16``): setup
+41.8 ps (+39.7), skew 54.4 and 46.5 ps (54.3 and 46.4), 0 router violations
(1), audit clock layers 0 (4). The rest are equal.

What was not run
----------------

- Sign-off's DRC deck runs on 52 of the die's 260 windows, which it draws.
  After the release run, ``signoff run --only drc --seed N`` ran on the same
  build for seeds 2 to 27 (26 more draws of 52 windows), and every draw
  passed. The draws overlap: by where each window's shapes lie, an
  approximate count, the 27 draws reach about 190 distinct windows of the
  260. The windows outside them were not run by the deck. Sign-off's routing
  check and LVS read the whole block.
- Sign-off's ``equiv`` and ``rtl`` checks compared with ``scan_en`` at 0
  only and left the 16 ``scan_out`` outputs out, and 3 of 31,510 compare
  points of its ``rtl`` check rest on 20,000 random cycles rather than a
  proof (its notes). The scan chains are shifted by the own scan check.
- No timing at the chip level: the block is one flat level, and the views
  were checked against the block alone (``doc/integration.rst``).
- ``runs/signoff.csv`` was not renewed: the run's ``record`` check found its
  figures within 2% of the file's, which come from the closure ECO.
- ``make model`` (the Murphi models) is outside CI and ``make signoff`` and
  was not run here.
