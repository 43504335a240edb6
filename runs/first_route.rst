First routed run and its sign-off
=================================

This run took the placed block of the placement record through the clock
tree with split clock gates (``clock_tree.rst``), global and detailed
routing, fill and the final report, on 12 threads for routing. It is the
first run with a routed database, so it is also the first full
``signoff run``.

Routing
-------

Global routing had no overflow. Repair after it kept setup at +0.9 ps and
hold at +10.0 ps, with 185 hold buffers. Detailed routing converged in five
iterations and 19 minutes 45 seconds, in 21.5 GB:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 534078 um
   [INFO DRT-0199]   Number of violations = 16617.
   [INFO DRT-0199]   Number of violations = 1878.
   [INFO DRT-0199]   Number of violations = 1113.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.

The final report read each corner's SPEF:

.. code-block:: text

   Final: slow  setup worst    -15.8 ps  total    -167.4 ps  failing endpoints 23
   Final: fast  hold  worst      2.6 ps  total       0.0 ps  failing endpoints 0

Detailed routing lost 16.7 ps of setup against global routing.

Sign-off
--------

``signoff run`` passed equivalence with the synthesized netlist, the
crossings, gate-level simulation of the final netlist, placement, macros,
grid, routing, parasitics, corners, electrical, power and IR drop. The
checks that failed on the design, and not only on pending rows that had
become stale, were these:

.. code-block:: text

   fail setup/func/SS: -0.015833 ns (at least 0) ... 23 of 21499 endpoints miss
   fail slew/func/TT: 73.011 ps (at most 60), u_queue.g_next[248].next_entry[0]$_DFF_P_/CLK; 34 of 9832 pins over
   fail rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (179.60, 123.74) ...
   fail registers: 75 of 9843 registers' next states differ from the RTL: u_select.term_depth[1][0] ...
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]

The project's own checks gave:

.. code-block:: text

   audit: FAIL: padding 0, clock_layers 636, m7_reservation 0
   clock_tree: core_clk at slow: insertion delay min 197.2 mean 241.1 max 279.5 ps, skew 82.4 ps (limit 80)
   clock_tree: core_clk at fast: insertion delay min 115.5 mean 148.6 max 180.9 ps, skew 65.4 ps
   vt_share: PASS: SLVT is 5.40% of the standard cells (limit 28%)
   scan_shift: PASS: 16 chains shift, longest 650 flops
   xprop: PASS: no control output is unknown after the minimum resets
   utilization: 54.44% (target 52%)

Causes and fixes
----------------

Setup
   The repair at global routing stopped at zero slack, and detailed routing
   then cost 16.7 ps. Repair now keeps 20 ps in hand
   (``SETUP_SLACK_MARGIN``).

Clock pin slew
   Nine clock gates of the free list and next pointers (``ICGx3`` with seven
   to nine flops spread along a row) drove 61 to 73 ps at TT, against 60 ps.
   At SS the worst was 90 ps. The gates are now one size larger for each
   load band (``ICGx2`` up to three flops, ``ICGx3`` up to six, ``ICGx4`` up
   to nine, ``ICGx5`` above), and a k-means cluster that comes out more than
   four flops over the size is cut again at its median.

V7 enclosure
   The five markers sit on the last V7 cuts of M7 straps that pdngen cut at
   the top edge of the last M8 strap (the strap at x 179.584 um ended at
   y 123.760 um, the M8 strap's top). The M7 straps now run to the die edge.

Registers differing from the RTL
   The stage registers ``term_est``, ``term_depth``, ``term_hop`` and
   ``cost`` of the selector were unpacked arrays written as a whole every
   cycle. Synthesis turned each into a memory, merged its eight words into
   two words of 48 bits and named the flops ``term_depth[0][0]`` to
   ``term_depth[1][47]``. The check matched ``term_depth[1][0]`` with the
   RTL's element 1, bit 0, which is another bit, and reported 31 bits as
   differing and 44 as unmatched. Equivalence with the synthesized netlist
   and the bench on the final netlist passed. The arrays are now packed, so
   the flops keep the RTL's names. The bench passes on the changed RTL.

``htrans[0]``
   The slave decodes only ``htrans[1]``, as every access is a single
   transfer. The input is listed under ``[[allow]]`` with that reason.

Clock layers
   Of the 636 shapes off M5 and M6 on the trunk, 458 are at most 3 um long
   and within 1 um of a pin, where the router's access to a pin on M1 steps
   across M2 to M4 tracks on its way up. The rest are detours of the trunk
   through M4 (up to several micrometres) and four vias to M7. The global
   router gives the trunk M5 and M6 only, but the detailed router does not
   keep a layer range for each net and leaves its guides when it repairs
   violations. Routing the 303 trunk nets again, alone, against the finished
   block (an ECO run) gave about the same count. This stays open.

Clock skew
   The earliest sinks are SRAM clock pins up to 43.9 ps ahead of the
   register mean, against 30 ps aimed at, because no tree net within reach
   gave a later arrival. The hook now sizes each SRAM clock buffer
   (``BUFx2`` to ``BUFx8``) for the lead that is left. At placement this
   brought the pins to 20.4 to 44.2 ps ahead, from -10.6 to 41.3.

Utilization after routing is 54.4% of the core, against 52.6% on the
floorplan. The difference is the tree, the gate copies and the repair
buffers.

The next run starts from synthesis, because the RTL changed.
