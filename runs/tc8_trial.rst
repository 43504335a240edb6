Derivative trial: synthesis, outline and placement at eight classes
===================================================================

The derivative ``hwamei_voq_tc8`` was synthesized, floorplanned and placed
from commit ``e0fe88a`` with 7 threads (``make place LEVEL=hwamei_voq_tc8``),
before its outline was typed into its settings. The 850 MHz level was built
from the same scripts at the same time with 8 threads, and its figures stand
beside the derivative's below. Every figure here was measured on these two
builds.

Synthesis
---------

Synthesis at ``NUM_TC`` = 8 gave 53,911 standard cells and the ten macros,
8,257 cells (18%) more than the same scripts give at ``NUM_TC`` = 4 (45,654,
the netlist of release 1.0). The plan's estimate of 51,005 came from a
synthesis that mapped adders with the kit's adder map, and the flow leaves
that map out (``runs/placement_adders.rst``). The flops rise from 9,953 to
11,073 and the clock gates from 597 to 629, one per VOQ.

The netlist is flat, so ``scripts/unit_cells.tcl`` gives each combinational
cell to the unit of the first flop, clock gate or macro whose input cone
holds it, unit by unit in name order. Shared logic counts once.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells, ``NUM_TC`` = 4
     - Cells, ``NUM_TC`` = 8
     - Flops, 4
     - Flops, 8
   * - ``u_queue``
     - 22,596
     - 29,953
     - 5,264
     - 6,321
   * - ``u_select``
     - 8,410
     - 8,487
     - 1,517
     - 1,515
   * - ``u_feedback``
     - 5,892
     - 6,027
     - 883
     - 883
   * - ``u_csr``
     - 3,663
     - 3,659
     - 642
     - 642
   * - ``u_dispatch``
     - 1,920
     - 2,581
     - 316
     - 380
   * - ``u_lookup``
     - 2,084
     - 2,077
     - 838
     - 838
   * - ``u_ingress``
     - 621
     - 639
     - 398
     - 398
   * - ``u_ahb``
     - 184
     - 187
     - 89
     - 89
   * - Others (synchronizers, outputs only)
     - 284
     - 301
     - 6
     - 7
   * - Total
     - 45,654
     - 53,911
     - 9,953
     - 11,073

The growth is the queue manager's, 7,357 cells: twice the VOQ heads,
seconds, tails and counts, the 64-way selects of the pick and the enqueue,
and the wider ``free_entry`` fan-out. The dispatcher grows by 661 cells with
its eight-way class picks.

Outline
-------

``flow/hooks/outline.tcl`` counts every flop at the area of its scan flop:
8,042.2 um2 of cells and 5,056.1 um2 of macros. Its search now starts from
one row pair and stops at the first height at or under 52% (row D1 of
``doc/design_review.rst``):

.. code-block:: text

   Outline: search from 1 row pair: 246 pairs gives 52.28%, 247 pairs 51.85%; kept 247
   Outline: die 200.070 x 133.380 um, core 2.160 2.160 197.910 131.220, utilization 51.85%

The outline is typed into ``flow/levels/hwamei_voq_tc8.mk``. The floorplan
check reads 51.95% on the floorplan after the scan swap (cells 8,068.0 um2).
The utilization after routing is given by the routed run.

Floorplan
---------

The macro and pin scripts place everything relative to the core edges, so
the derivative keeps the plan's regions. The route and estimate macros stay
in the west third at the same distances from the west edge, and the store
stays 20 um from the east edge, so the 9.7 um of added width all goes to the centre between the
route macros and the store (59.2 um, against 49.5 um in the 850 MHz level).
The queue's added VOQ state is placed there, between the select and the
store. The pin regions are fractions of each edge and spread over the new
outline. The M7 reservation blocks 1,042 tracks across this outline, against
992 on release 1.0's.

.. image:: placement_tc8.png

Flops are coloured by unit (ingress red, lookup green, select yellow, queue
blue, dispatch orange, feedback purple, CSR cyan, AHB magenta) and other
cells grey.

The floorplan check passed: 64 VOQ clock gates against the 64 of the
level's settings, 11,073 of 11,073 scan flops on the 16 chains, the longest
733 flops (limit 800), padding, pin edges and layers, and the M7 reservation.

Placed timing
-------------

``make place-paths`` times ``3_place.odb`` at SS in ``func`` with the
constraints' uncertainty and derates, scan flops and clock gates in,
placement parasitics and ideal clocks. The worst path of each class, and of
the three path groups that grow with ``NUM_TC``:

.. list-table::
   :header-rows: 1

   * - Class
     - ``hwamei_voq`` (4 classes)
     - ``hwamei_voq_tc8``
     - Worst path of the derivative
     - Depth, largest fanout
   * - Register to register
     - +145.1 ps
     - +69.1 ps
     - ``u_queue.free_read[1]`` to ``u_queue.g_next[187].next_entry[5]``
     - 16, 78
   * - Inputs
     - +445.5 ps
     - +419.1 ps
     - ``crd_return[3]`` to ``u_dispatch.crd_return_r[3]``
     - 3, 1
   * - Outputs
     - +146.7 ps
     - +101.0 ps
     - ``u_rst_sync_core.u_sync.q`` to ``disp_valid``
     - 6, 15
   * - Clock-gate enables
     - +190.7 ps
     - +126.3 ps
     - ``u_dispatch.pick_voq[5]`` to ``u_queue.g_next[164].u_cg_next`` enable
     - 13, 22
   * - Into the SRAMs
     - +161.9 ps
     - +86.5 ps
     - ``u_queue.free_read[1]`` to ``u_store_ram_1_0`` ``waddr_in[3]``
     - 15, 78
   * - Out of the SRAMs
     - +308.3 ps
     - +253.1 ps
     - ``u_est_ram_0`` ``rdata_out[11]`` to its ``wdata_in[14]``
     - 16, 4
   * - Chase read into the VOQ heads and seconds
     - +160.9 ps
     - +98.7 ps
     - ``u_queue.chase_entry[0]`` to ``u_queue.g_voq[59].head[3]``
     - 16, 48
   * - Dispatcher loop
     - +328.4 ps
     - +133.7 ps
     - ``u_dispatch.g_vc[1].class_ready[7]`` to ``u_dispatch.g_vc[6].class_ready[5]``
     - 15, 14
   * - Free-list entry into the store
     - +161.9 ps
     - +86.5 ps
     - as into the SRAMs
     - 15, 78

Every class meets timing at placement, with no negative slack, so no path
needed an RTL change before the first full route. The three groups that grow
with ``NUM_TC`` lose 62 to 195 ps against the four-class block. The worst
register path and the store's write address both start at the free-list
read pointer. ``free_entry`` loads the head, second and tail of all 64 VOQs,
the 256 next pointers and the six write ports, about 96 loads per bit more
than at four classes. The chase read's 256-way select is the same as at four
classes, and its result now loads 128 head and second registers (fanout 48
after buffering). The dispatcher's loop keeps its depth of 15 cells with the
eight-way class pick, and its pick, credit decrement and eligibility update
stay in one cycle. It loses the most, 195 ps. The picture shows its flops
spread with the queue over the centre and east, which is the likely cause;
this was not traced further.

The 850 MHz level lost about 100 ps from placement (+145.1 ps) to its signed
off database (+41.8 ps in release 1.0). A loss of that size would leave the
derivative near -30 ps, so the routed run decides whether the free-list and
chase paths need work.

Size at placement
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hwamei_voq``
     - ``hwamei_voq_tc8``
   * - Standard cells, taps left out
     - 46,150
     - 54,286
   * - Well taps and end caps
     - 4,889
     - 5,182
   * - Placed instances with the macros
     - 51,049
     - 59,478
   * - Standard-cell area
     - 7,045.1 um2
     - 8,114.3 um2
   * - Utilization of the core, taps left out
     - 53.1%
     - 52.1%
   * - SLVT share
     - 12.4%
     - 6.5%

These are before the clock tree and hold repair. The 850 MHz level grew by
2,494 instances from here to its final database (53,543), so the derivative
should end near 62,000.

What was not run
----------------

- Hold was not timed at placement. The routed run gives hold at FF in
  ``func`` and ``shift``.
- Clock skew is not in these figures, since the clocks are ideal here.
