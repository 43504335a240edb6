950 MHz grade
=============

The speed grade ``hwamei_voq_950`` closes release 1.0's RTL with ``core_clk``
at 1052 ps. This record gives where closure starts, the plan for each class
of failing path, and the runs.

Start: release 1.0 at 1052 ps
-----------------------------

Release 1.0's routed database (the clean run of ``0cb5361``) was timed at
1052 ps by sign-off itself, with its extraction and derates and the grade's
limits (``signoff run --only timing`` on a configuration that names that
database, output ``build/signoff/g1_rel1_1052``):

.. code-block:: text

   fail setup/func/SS: -0.082246 ns (at least 0), u_queue.chase_entry[0]$_DFF_P_/QN to u_queue.g_voq[30].head[6]$_DFFE_PP_/D; 1172 of 21925 endpoints miss, by 16.55 ns in all

The worst paths of each class, from ``scripts/path_classes.tcl`` on that
run (slack, cells between launch and capture, capture clock latency less
launch clock latency, start and end), setup at SS in ``func``:

.. code-block:: text

   PATH register    -82.2 ps  depth 16  skew  -46.1 ps  u_queue.chase_entry[0]$_DFF_P_/QN -> u_queue.g_voq[30].head[6]$_DFFE_PP_/D
   PATH register    -77.2 ps  depth 16  skew  -44.1 ps  u_queue.chase_entry[0]$_DFF_P_/QN -> u_queue.g_voq[31].head[6]$_DFFE_PP_/D
   PATH register    -63.7 ps  depth 15  skew  -45.9 ps  u_queue.chase_entry[0]$_DFF_P_/QN -> u_queue.g_voq[30].second[6]$_DFF_P_/D
   PATH input       175.3 ps  depth  4  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split10/ENA
   PATH input       178.9 ps  depth  4  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split8/ENA
   PATH input       194.6 ps  depth  4  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split11/ENA
   PATH output       30.7 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> disp_valid
   PATH output      114.9 ps  depth  2  skew   port ps  u_dispatch.disp_data[0]$_DFF_P_/QN -> disp_data[0]
   PATH output      126.4 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> desc_ready
   PATH gate        -51.1 ps  depth 16  skew  -82.2 ps  u_ingress.skid_count[1]$_SDFF_PP0_/QN -> u_feedback.g_bank[0].u_fold_bank.g_slot[4].u_cg_slot.u_icg/ENA
   PATH gate        -49.4 ps  depth 16  skew  -82.6 ps  u_ingress.skid_count[1]$_SDFF_PP0_/QN -> u_feedback.g_bank[0].u_fold_bank.g_slot[4].u_cg_slot.u_icg_split1/ENA
   PATH gate        -47.2 ps  depth 16  skew  -79.1 ps  u_ingress.skid_count[1]$_SDFF_PP0_/QN -> u_feedback.g_bank[0].u_fold_bank.g_slot[4].u_cg_slot.u_icg_split3/ENA
   PATH into_sram   -33.2 ps  depth 14  skew  -44.9 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_0_0.u_macro/wen_in
   PATH into_sram   -28.7 ps  depth 16  skew  -51.6 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_1_1.u_macro/waddr_in[4]
   PATH into_sram   -26.3 ps  depth 14  skew  -33.4 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_1_2.u_macro/waddr_in[3]
   PATH from_sram   157.7 ps  depth 14  skew  -31.9 ps  u_lookup.u_est_ram_1.u_macro/rdata_out[23] -> u_lookup.u_est_ram_1.u_macro/wdata_in[23]
   PATH from_sram   172.7 ps  depth 14  skew  -31.0 ps  u_lookup.u_est_ram_0.u_macro/rdata_out[41] -> u_lookup.u_est_ram_0.u_macro/wdata_in[45]
   PATH from_sram   177.5 ps  depth 14  skew  -31.0 ps  u_lookup.u_est_ram_0.u_macro/rdata_out[30] -> u_lookup.u_est_ram_0.u_macro/wdata_in[28]
   worst slack max -82.2
   tns max -16551.8

Hold does not depend on the period. At FF it is that of release 1.0, +9.9 ps
in ``func`` and in ``shift`` (``release_1_0.rst``, Worst paths by class).

Two more paths were timed on the same run. The chase register's own loop,
from ``chase_entry`` through the next-pointer read and the pop's head select
back into ``chase_entry``, misses by 41.3 ps. The data inputs of the skid
counter have +515 ps and those of the free-list read register +456 ps.

Closure plan
------------

Register to register: the chase register into the VOQ state (-82.2 ps)
   The chase index selects one of 256 next-pointer words (``next_bus``),
   and the word loads the head or second entry of 64 VOQs. Each select bit
   drives up to 1,024 mux inputs through two levels of buffers (fanouts 49
   and 74 on the worst path), and the path is 16 cells deep. The launch
   register sits on the ungated register branch, which shares no buffer with
   the VOQ gate's branch below the clock port, so the derates act on the
   whole tree on both sides and nothing is given back as reconvergence
   pessimism. The capture clock comes 46 ps before the launch clock. Fix:
   repair at the grade's period with the margins of 1.0 (sizing, threshold
   swaps within the 28% SLVT cap, gate cloning). The loop through
   ``chase_entry`` itself (-41.3 ps) can only be closed in its logic, since
   a change of clock moves both its ends.

Clock-gate enables: the skid counter into the fold-slot gates (-51.1 ps)
   The enable of each fold slot's clock gate decodes the ingress skid count,
   16 cells deep, and the gate's clock pin comes 82 ps before the counter's
   clock, since the gate must open ahead of its flops. The counter's own
   inputs have +515 ps. Fix: repair at the grade's period. Should a miss
   remain, the counter's clock is taken from an earlier point of its branch.

Into the SRAMs: the free-list read register into the store (-33.2 ps, G4)
   ``free_read`` gives the write address and enable of the store macros, 14
   to 16 cells deep, and the SRAM clock pins are placed 30 ps ahead of the
   register mean (``MACRO_CLOCK_LEAD``) for their hold. The register's own
   inputs have +456 ps. Fix: as for the skid counter.

Dispatcher pick into the next-pointer gates
   The placed database put it at -27 ps. On the routed database it is not
   among the three worst clock-gate enables, which all start at the skid
   counter. Repair covers it.

Inputs (+175.3 ps), outputs (+30.7 ps) and out of the SRAMs (+157.7 ps)
   They keep their budgets in ps and pass at 1052 ps. No change.

Run 1: the period alone
-----------------------

The grade's settings give only the period, to synthesis and to the
constraints. ABC at 1052 ps gave exactly release 1.0's netlist (the same
digest without source attributes, ``make netlist-release``), since its
speed script maps the same way at either target. Placement is therefore the
same too. The tree and its repair then ran at 1052 ps:

.. code-block:: text

   [INFO RSZ-0094] Found 761 endpoints with setup violations.
   [INFO RSZ-0051] Resized 91 instances: 23 up, 0 up match, 0 down, 68 VT
   [INFO RSZ-0049] Cloned 4 instances.
   [INFO RSZ-0032] Inserted 1101 hold buffers.
   worst slack max 22.3
   worst slack min 7.2

Global routing found 1,855 endpoints under the 20 ps margin and resized 192
cells (157 of them to a faster threshold). Detailed routing ended with no
violation, and the flow's final report read +10.7 ps of setup at SS and
+3.0 ps of hold at FF. The ECO found 5 setup and 47 hold endpoints under its
margins, resized one cell and added 47 hold buffers, and the trunk repair
cleared 132 trunk shapes off M5 and M6 in three rounds.

Sign-off of run 1 (``build/signoff/g950_run1``) passed ``slack`` in every
mode and corner. The worst paths by class, setup at SS in ``func``:

.. code-block:: text

   PATH register     23.3 ps  depth 11  skew  -70.3 ps  u_dispatch.pick_voq[0]$_SDFF_PP1_/QN -> u_queue.g_free[4].free_word[1]$_DFF_P_/D
   PATH register     23.5 ps  depth 11  skew  -69.4 ps  u_dispatch.pick_voq[0]$_SDFF_PP1_/QN -> u_queue.g_free[6].free_word[1]$_DFF_P_/D
   PATH register     27.8 ps  depth 13  skew  -65.5 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.g_next[144].next_entry[2]$_DFF_P_/D
   PATH input       181.2 ps  depth  3  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split12/ENA
   PATH input       181.5 ps  depth  3  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split8/ENA
   PATH input       182.1 ps  depth  3  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split7/ENA
   PATH output       92.4 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> disp_valid
   PATH output      121.0 ps  depth  2  skew   port ps  u_dispatch.disp_data[34]$_DFF_P_/QN -> disp_data[34]
   PATH output      124.4 ps  depth  2  skew   port ps  u_dispatch.disp_data[48]$_DFF_P_/QN -> disp_data[48]
   PATH gate         45.3 ps  depth 14  skew  -79.8 ps  u_csr.sw_target$_SDFFE_PP0P_/QN -> u_feedback.g_bank[1].u_fold_bank.g_slot[3].u_cg_slot.u_icg_split1/ENA
   PATH gate         45.7 ps  depth 14  skew  -80.3 ps  u_csr.sw_target$_SDFFE_PP0P_/QN -> u_feedback.g_bank[1].u_fold_bank.g_slot[3].u_cg_slot.u_icg_split2/ENA
   PATH gate         46.7 ps  depth 14  skew  -78.4 ps  u_csr.sw_target$_SDFFE_PP0P_/QN -> u_feedback.g_bank[1].u_fold_bank.g_slot[3].u_cg_slot.u_icg/ENA
   PATH into_sram    25.6 ps  depth 12  skew  -80.8 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_0_0.u_macro/waddr_in[2]
   PATH into_sram    29.3 ps  depth 15  skew  -83.0 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_1_0.u_macro/waddr_in[1]
   PATH into_sram    31.6 ps  depth 13  skew  -72.7 ps  u_queue.free_read[0]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_1_0.u_macro/waddr_in[2]
   PATH from_sram   133.6 ps  depth 11  skew  -40.7 ps  u_lookup.u_est_ram_1.u_macro/rdata_out[6] -> u_feedback.g_bank[1].u_fold_bank.last_data[6]$_DFF_P_/D
   PATH from_sram   139.6 ps  depth 11  skew  -33.9 ps  u_lookup.u_est_ram_1.u_macro/rdata_out[6] -> u_lookup.u_est_ram_1.u_macro/wdata_in[6]
   PATH from_sram   170.7 ps  depth 11  skew  -33.9 ps  u_lookup.u_est_ram_1.u_macro/rdata_out[6] -> u_lookup.u_est_ram_1.u_macro/wdata_in[7]
   worst slack max 23.3

Hold at FF in ``func`` (``shift`` gives the same lines):

.. code-block:: text

   PATH register      9.0 ps  depth  1  skew  +34.2 ps  u_queue.g_next[24].next_entry[5]$_DFF_P_/QN -> u_queue.g_next[40].next_entry[5]$_DFF_P_/SI
   PATH register      9.9 ps  depth  0  skew  +26.5 ps  u_queue.g_next[54].next_entry[4]$_DFF_P_/QN -> u_queue.g_next[59].next_entry[2]$_DFF_P_/SI
   PATH register      9.9 ps  depth  0  skew  +26.3 ps  u_lookup.lookup_desc[52]$_DFF_P_/QN -> u_ingress.skid_desc_1[23]$_DFF_P_/SI
   PATH input         7.4 ps  depth  3  skew   port ps  scan_in[14] -> u_queue.g_free[175].free_word[1]$_DFF_P_/SI
   PATH input         8.0 ps  depth  2  skew   port ps  desc_data[40] -> u_ingress.port_desc[40]$_DFF_P_/D
   PATH input         8.5 ps  depth  2  skew   port ps  crd_return[7] -> u_dispatch.crd_return_r[7]$_SDFF_PP0_/D
   PATH output       41.5 ps  depth  2  skew   port ps  u_dispatch.disp_data[106]$_DFF_P_/QN -> disp_data[106]
   PATH output       41.6 ps  depth  2  skew   port ps  u_dispatch.disp_data[104]$_DFF_P_/QN -> disp_data[104]
   PATH output       41.8 ps  depth  2  skew   port ps  u_dispatch.disp_data[102]$_DFF_P_/QN -> disp_data[102]
   PATH gate         32.6 ps  depth  1  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split11/ENA
   PATH gate         36.9 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg_split1/ENA
   PATH gate         37.1 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg/ENA
   PATH into_sram    10.4 ps  depth  1  skew   -2.6 ps  u_select.enq_word[122]$_DFF_P_/QN -> u_queue.u_store_ram_0_1.u_macro/wdata_in[58]
   PATH into_sram    10.7 ps  depth  2  skew   +8.2 ps  u_csr.gen_route[7].word[14]$_SDFF_PP0_/QN -> u_lookup.u_route_ram_1.u_macro/wd_in[110]
   PATH into_sram    11.3 ps  depth  2  skew  +13.5 ps  u_csr.gen_route[2].word[3]$_SDFF_PP0_/QN -> u_lookup.u_route_ram_0.u_macro/wd_in[67]
   PATH from_sram   149.6 ps  depth  0  skew  +42.4 ps  u_lookup.u_route_ram_0.u_macro/rd_out[35] -> u_lookup.sel_route[35]$_DFF_P_/D
   PATH from_sram   149.7 ps  depth  0  skew  +42.4 ps  u_lookup.u_route_ram_0.u_macro/rd_out[37] -> u_lookup.sel_route[37]$_DFF_P_/D
   PATH from_sram   150.0 ps  depth  0  skew  +42.4 ps  u_lookup.u_route_ram_0.u_macro/rd_out[41] -> u_lookup.sel_route[41]$_DFF_P_/D
   worst slack min 7.4

The named paths of the plan, timed on the same run:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0 at 1052 ps
     - Run 1
   * - Chase register into the VOQ state
     - -82.2 ps
     - +31.2 ps
   * - Chase register's own loop
     - -41.3 ps
     - +93.6 ps
   * - Skid counter into the fold-slot gates
     - -51.1 ps
     - +77.2 ps
   * - Free-list read register into the store (G4)
     - -33.2 ps
     - +25.6 ps (``waddr_in[2]`` of ``u_store_ram_0_0``)
   * - Dispatcher's pick into the next-pointer gates
     - not among the worst
     - +48.2 ps

The plan's classes closed by repair alone, without the clock moves that it
held in reserve. Release 1.0's database is not a fair start for the chase
loop: at 850 MHz the repair stops once a path has its 20 ps margin, so the
256-way read was left at the sizes and thresholds that 1176 ps needed. At
1052 ps the same repair sized and swapped it to +93.6 ps. The worst path of
the grade now runs from the dispatcher's pick to the free-list words, with
70 ps of clock skew against it (the pick register on the ungated branch, the
free words behind their clock gate).

Run 1 failed as a drop-in. ``make compare-abstracts`` found 257 of the 472
signal pins in other places than in release 1.0's abstract. The floorplan
stage repairs setup before placement (``unbuffer,sizeup,swap,vt_swap``), and
at 1052 ps it swapped 107 cells to other thresholds. The placement that
follows differs, and the pin placer puts each pin near its cells. A pin
placement that follows timing cannot keep 1.0's pins, so the grade now
places every pin where release 1.0 has it (``flow/levels/release_1_0_pins.tcl``,
written by ``scripts/write_pins.tcl`` from 1.0's final database). Sourced on
run 1's placement, it reproduced all 472 pins. The comparison's first form
also failed on the M7 obstructions, which are the block's own M7 wires and
differ wherever the routing does. Only 71 of them were alike. What a chip
routed over the block relies on is the reservation, so the comparison now
holds every reserved track that is free in 1.0's abstract to be free in the
grade's (992 of 992 were).

Run 2: release 1.0's pins
-------------------------

Run 2 is run 1 with the pins placed where release 1.0 has them, on the
scripts of ``d780cb6`` and 7 threads (the grade's count). The pin stage
read:

.. code-block:: text

   Pins: 472 pins placed where release 1.0 has them

The floorplan and the placement before the pins are those of run 1. The
tree and its repair, global routing and the ECO read:

.. code-block:: text

   [INFO RSZ-0094] Found 309 endpoints with setup violations.
   [INFO RSZ-0051] Resized 67 instances: 16 up, 0 up match, 0 down, 51 VT
   worst slack max 22.4
   worst slack min 8.0
   (global routing) [INFO RSZ-0051] Resized 155 instances: 27 up, 0 up match, 0 down, 128 VT
   (ECO) [INFO RSZ-0094] Found 1 endpoints with setup violations.
   (ECO) [INFO RSZ-0032] Inserted 76 hold buffers.

Detailed routing ended with no violation in 40 minutes, beside the 850 MHz
level's clean run. The flow's final report read +19.5 ps of setup and
+3.4 ps of hold before the ECO, and +24.4 ps and +10.0 ps after it. The
trunk repair cleared 143 trunk shapes off M5 and M6 in three rounds, and two
check rounds ended with no trunk net marked.

Sign-off of run 2 (``build/signoff/g950_run2``) passed ``slack`` in every
mode and corner. The worst paths by class, setup at SS in ``func``:

.. code-block:: text

   PATH register     24.4 ps  depth 16  skew  -60.8 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.g_next[65].next_entry[1]$_DFF_P_/D
   PATH register     27.4 ps  depth 16  skew  -53.6 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.g_next[77].next_entry[1]$_DFF_P_/D
   PATH register     27.9 ps  depth 16  skew  -53.3 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.g_next[76].next_entry[1]$_DFF_P_/D
   PATH input       173.5 ps  depth  3  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split8/ENA
   PATH input       176.9 ps  depth  3  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split7/ENA
   PATH input       180.5 ps  depth  3  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split10/ENA
   PATH output       62.3 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> disp_valid
   PATH output      149.3 ps  depth  5  skew   port ps  u_rst_sync_core.u_sync.q$_DFF_P_/QN -> desc_ready
   PATH output      155.5 ps  depth  2  skew   port ps  u_dispatch.disp_data[4]$_DFF_P_/QN -> disp_data[4]
   PATH gate         28.6 ps  depth 15  skew  -63.2 ps  u_dispatch.pick_voq[0]$_SDFF_PP1_/QN -> u_queue.g_next[175].u_cg_next.u_icg/ENA
   PATH gate         30.0 ps  depth 15  skew  -64.1 ps  u_dispatch.pick_voq[0]$_SDFF_PP1_/QN -> u_queue.g_next[211].u_cg_next.u_icg/ENA
   PATH gate         31.6 ps  depth 15  skew  -65.2 ps  u_dispatch.pick_voq[0]$_SDFF_PP1_/QN -> u_queue.g_next[206].u_cg_next.u_icg/ENA
   PATH into_sram    31.1 ps  depth 15  skew  -71.3 ps  u_queue.free_read[1]$_SDFFE_PP0P_/QN -> u_queue.u_store_ram_0_0.u_macro/waddr_in[1]
   PATH into_sram    34.3 ps  depth 15  skew  -55.6 ps  u_csr.fold_shift[1]$_SDFF_PP1_/QN -> u_lookup.u_est_ram_1.u_macro/wdata_in[21]
   PATH into_sram    36.5 ps  depth 17  skew  -55.6 ps  u_csr.fold_shift[1]$_SDFF_PP1_/QN -> u_lookup.u_est_ram_1.u_macro/wdata_in[54]
   PATH from_sram   175.5 ps  depth 13  skew  -31.8 ps  u_lookup.u_est_ram_0.u_macro/rdata_out[58] -> u_lookup.u_est_ram_0.u_macro/wdata_in[62]
   PATH from_sram   179.5 ps  depth 13  skew  -31.8 ps  u_lookup.u_est_ram_0.u_macro/rdata_out[58] -> u_lookup.u_est_ram_0.u_macro/wdata_in[63]
   PATH from_sram   183.0 ps  depth 14  skew  -32.3 ps  u_lookup.u_est_ram_1.u_macro/rdata_out[11] -> u_lookup.u_est_ram_1.u_macro/wdata_in[15]
   worst slack max 24.4

Hold at FF in ``func`` (``shift`` gives the same lines):

.. code-block:: text

   PATH register     10.0 ps  depth  0  skew  +23.2 ps  u_queue.g_free[11].free_word[5]$_DFF_P_/QN -> u_queue.g_free[9].free_word[3]$_DFF_P_/SI
   PATH register     10.1 ps  depth  1  skew  +30.8 ps  u_lookup.lookup_desc[108]$_DFF_P_/QN -> u_lookup.sel_desc[108]$_DFF_P_/D
   PATH register     10.1 ps  depth  0  skew  +29.7 ps  u_queue.g_next[152].next_entry[2]$_DFF_P_/QN -> u_queue.g_next[166].next_entry[0]$_DFF_P_/SI
   PATH input        10.0 ps  depth  3  skew   port ps  hwdata[29] -> u_ahb.br_wdata[29]$_DFF_P_/D
   PATH input        10.6 ps  depth  2  skew   port ps  crd_return[2] -> u_dispatch.crd_return_r[2]$_SDFF_PP0_/D
   PATH input        10.7 ps  depth  3  skew   port ps  desc_data[51] -> u_ingress.port_desc[51]$_DFF_P_/D
   PATH output       43.4 ps  depth  2  skew   port ps  u_dispatch.disp_data[111]$_DFF_P_/QN -> disp_data[111]
   PATH output       43.6 ps  depth  2  skew   port ps  u_dispatch.disp_data[125]$_DFF_P_/QN -> disp_data[125]
   PATH output       43.9 ps  depth  2  skew   port ps  u_dispatch.disp_data[116]$_DFF_P_/QN -> disp_data[116]
   PATH gate         39.8 ps  depth  2  skew   port ps  ack_valid -> u_feedback.u_cg_ack.u_icg_split1/ENA
   PATH gate         39.8 ps  depth  1  skew   port ps  desc_valid -> u_ingress.u_cg_port.u_icg_split9/ENA
   PATH gate         39.9 ps  depth  1  skew  +26.9 ps  u_select.cost_valid$_SDFF_PP0_/QN -> u_select.u_cg_pick.u_icg_split19/ENA
   PATH into_sram    10.1 ps  depth  1  skew   +0.6 ps  u_select.enq_word[98]$_DFF_P_/QN -> u_queue.u_store_ram_0_1.u_macro/wdata_in[34]
   PATH into_sram    10.1 ps  depth  1  skew   +0.3 ps  u_select.enq_word[105]$_DFF_P_/QN -> u_queue.u_store_ram_0_1.u_macro/wdata_in[41]
   PATH into_sram    10.1 ps  depth  1  skew   +0.6 ps  u_select.enq_word[127]$_DFF_P_/QN -> u_queue.u_store_ram_0_1.u_macro/wdata_in[63]
   PATH from_sram   142.0 ps  depth  0  skew  +54.5 ps  u_lookup.u_route_ram_1.u_macro/rd_out[100] -> u_lookup.sel_route[228]$_DFF_P_/D
   PATH from_sram   143.4 ps  depth  0  skew  +54.6 ps  u_lookup.u_route_ram_1.u_macro/rd_out[104] -> u_lookup.sel_route[232]$_DFF_P_/D
   PATH from_sram   143.4 ps  depth  0  skew  +48.2 ps  u_lookup.u_route_ram_1.u_macro/rd_out[15] -> u_lookup.sel_route[143]$_DFF_P_/D
   worst slack min 10.0

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Release 1.0 at 1052 ps
     - Run 1
     - Run 2
   * - Worst setup at SS, ``func``
     - -82.2 ps (1,172 endpoints)
     - +23.3 ps
     - +24.4 ps
   * - Worst hold at FF, ``func`` and ``shift``
     - +9.9 ps
     - +7.4 ps
     - +10.0 ps
   * - Chase register into the VOQ state
     - -82.2 ps
     - +31.2 ps
     - +49.9 ps
   * - Chase register's own loop
     - -41.3 ps
     - +93.6 ps
     - +81.5 ps
   * - Skid counter into the fold-slot gates
     - -51.1 ps
     - +77.2 ps
     - +56.4 ps
   * - Free-list read register into the store (G4)
     - -33.2 ps
     - +25.6 ps
     - +31.1 ps (``waddr_in[1]`` of ``u_store_ram_0_0``)
   * - Dispatcher's pick into the next-pointer gates
     - not among the worst
     - +48.2 ps
     - +28.6 ps
   * - SLVT share
     - 11.74%
     - 12.31%
     - 12.24%
   * - Register mean at SS and FF
     - 257.8 ps, 157.9 ps
     - 261.1 ps, 159.5 ps
     - 256.6 ps, 156.4 ps
   * - Abstract against release 1.0's
     - (the reference)
     - 257 pins elsewhere
     - equal pins, 992 of 992 reserved tracks free

The worst path of run 2 runs from the free-list read register into the
next-pointer words, 16 cells deep with 61 ps of clock skew against it. Every
own check passed on run 2: the audit at zero on all three rules, the clock
check at both corners, SLVT 12.24%, 16 chains shifting, the four-state runs,
200 of 200 reset starts, the netlist digest of release 1.0, the abstract
comparison and ``make check-views``.

The placed and routed grade of run 2 is drawn in ``layout_950.png`` (macros,
cells by unit and the ``core_clk`` trunk on M5 and M6).

What was not run
----------------

- Run 2 ran in the working build, on 7 threads, and its sign-off ran with
  ``--record`` to write the grade's rows into ``runs/signoff.csv``, so its
  ``record`` check was not judged there. The clean ``make signoff`` of the
  grade from a fresh clone of ``517cf85``, and ``--release`` on it, ended
  ``SIGNOFF PASS`` with ``record`` passing, on a layout equal to run 2's
  (``release_1_1.rst``).
- Sign-off's DRC deck ran on the 52 windows that it drew, of the die's 260,
  and on 34 more draws (``--only drc --seed`` 2 to 5, then 6 to 35 during
  the release runs), all of which passed. The distinct windows that they
  reach were not counted, and the windows outside them were not run by the
  deck.
- No RTL change was tried, since none was needed, and the clock moves that
  the plan held in reserve (an earlier clock for the skid counter and the
  free-list read register) were not built.
- Hold at FF stands at the ECO's 10 ps margin, not above it. The chip's own
  input hold margin of 10 ps is kept by the register mean, not by this figure.
