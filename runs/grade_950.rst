950 MHz grade, first run
========================

The speed grade ``hwamei_voq_950`` closes release 1.0's RTL with ``core_clk``
at 1052 ps. This record gives where closure starts, the plan for each class
of failing path, and the first run.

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
cells (157 of them to a faster threshold).
