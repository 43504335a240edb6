Clock tree: scan enable bound, SRAM clock pins and the trunk buffers
=====================================================================

The clock tree stage starts from the placed block of the placement record
(``placement_adders.rst``). The SRAM clock pins are taken off ``core_clk``
before the tree is built (``flow/hooks/cts_pre.tcl``), and hung on leaf
buffers of their own afterwards (``flow/hooks/cts_post.tcl``). The hook then
reads ``constraints/flow.sdc`` again against the built tree, repairs setup
and hold at both corners and legalizes with the padding applied.

Scan enable bound
-----------------

In the first run, repair after the tree reported every flop as failing
setup, all on the scan enable pins:

.. code-block:: text

   [INFO RSZ-0094] Found 9874 endpoints with setup violations.
          0* | ... | -224.955 | -2786.6 | -923555.6 |   9874 | u_csr.gen_route\[6\].word\[20\]$_SDFF_PP0_/SE

The flow constraints bound ``scan_en`` to one core period
(``set_max_delay -ignore_clock_latency``). Its input delay counts from the
mean clock arrival, and once the tree exists that arrival (377 ps at the
slow corner) is added at the start of the path, while the end ignores clock
latency. The bound had lost 377 ps, which had nothing to do with the shift
paths, whose budget in the shift mode is 4 ns. The run was stopped. The hook
now widens the bound by the mean arrival after reading the constraints, so
that the budget from the pin is the one it had before the tree:

.. code-block:: text

   Clock tree: scan_en bounded to 1552.9 ps
   [INFO RSZ-0094] Found 189 endpoints with setup violations.
       final | ... |    0.343 | ... |        0.0 |      0 | ...

The cleaner place for this is the flow constraints themselves. Until they
carry it, the hook does.

SRAM clock pins
---------------

Each of the 18 SRAM clock pins (``clk`` of the two route-set macros,
``rclk`` and ``wclk`` of the eight register files) gets a ``BUFx4`` beside
it. The hook first hangs the buffer on the input net of the nearest leaf
buffer, then moves it to the tree net within 30 um whose arrival brings the
pin closest to 30 ps ahead of the register mean at the slow corner. Left to
the tree builder, the pins went onto their own macro tree. With the nearest
leaf buffer alone, in the first attempt, they arrived between 118 ps late
and 72 ps early.

.. list-table:: SRAM clock pins against the register mean, placement parasitics
   :header-rows: 1

   * - Tree
     - Register mean, slow
     - SRAM pins ahead, slow
     - SRAM pins ahead, fast
     - Worst hold on SRAM inputs at fast, before repair
     - New cells in front of SRAM inputs
   * - ``BUFx24``
     - 376.9 ps
     - 26.0 to 49.4 ps
     - 17.8 to 36.4 ps
     - -20.4 ps
     - 132
   * - ``BUFx12f`` and ``BUFx16f``
     - 342.4 ps
     - 15.1 to 42.7 ps
     - 7.1 to 29.0 ps
     - -23.3 ps
     - 144

After repair the worst hold on the 1,428 SRAM inputs is 10.0 ps at the fast
corner, the margin asked of repair.

Trunk buffers
-------------

The first tree used ``BUFx24`` for every level. Its slow-corner path to the
latest register runs through thirteen buffers, most of them driving two to
five loads, at 25 to 45 ps each. The tree builder keeps the clock gates
(595 of them, with 9,400 of the 9,742 registers behind them) on one tree
and the 352 ungated registers on another, and balances the two with delay
buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 592 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 352 sinks.
   [INFO CTS-0036]  inserted 64 delay buffers

Trees were then built from the same placement with other settings, each
judged right after the tree with placement parasitics and derates. The
figures are register clock arrivals, port driver included (about 40 ps).

.. list-table:: Tree trials, register clock arrival at the slow and fast corners
   :header-rows: 1

   * - Settings
     - Slow, min to max
     - Slow spread
     - Fast, min to max
     - Fast spread
   * - ``BUFx24`` root, ``BUFx12``, ``BUFx16f``, ``BUFx24``
     - 327.5 to 414.6 ps
     - 87.1 ps
     - 206.7 to 264.0 ps
     - 57.3 ps
   * - as above, clusters of 40 within 100 um
     - 348.4 to 429.7 ps
     - 81.2 ps
     - 217.0 to 268.0 ps
     - 51.0 ps
   * - as above, clusters of 12 within 30 um
     - 332.0 to 426.7 ps
     - 94.8 ps
     - 214.5 to 263.7 ps
     - 49.1 ps
   * - as above, ``-no_insertion_delay``
     - 208.9 to 384.1 ps
     - 175.2 ps
     - 132.0 to 250.3 ps
     - 118.3 ps
   * - ``BUFx16f`` root, ``BUFx12f``, ``BUFx16f``
     - 304.7 to 383.5 ps
     - 78.7 ps
     - 185.7 to 236.0 ps
     - 50.4 ps
   * - ``BUFx16f`` root, ``BUFx12f``
     - 309.1 to 379.2 ps
     - 70.1 ps
     - 186.7 to 234.2 ps
     - 47.6 ps
   * - ``BUFx16f`` root, ``BUFx12f``, ``BUFx16f``, clusters of 30 within 60 um
     - 317.3 to 402.0 ps
     - 84.7 ps
     - 192.3 to 243.3 ps
     - 51.0 ps
   * - ``BUFx12f`` root, ``BUFx12f``, ``BUFx16f`` (chosen)
     - 313.5 to 381.7 ps
     - 68.2 ps
     - 188.8 to 227.0 ps
     - 38.3 ps

The smaller buffers are faster at these loads, and cluster size made things
worse either way. Leaving out the latency balancing shortens the gated
branches but doubles the spread. The chosen settings give the smallest
spread at both corners, which also matters for hold, and stay within the
rule of ``BUFx12`` or larger in LVT for the trunk.

Hold buffers and scan order
---------------------------

Hold repair after the tree was large in the first runs, 10,096 buffers with
the ``BUFx24`` tree and 8,760 with ``BUFx12f``/``BUFx16f`` (4.9% of the cell
area), and another 1,390 at global routing. Nearly all were on the scan
inputs (``SI``) of flops whose chain neighbour sat on another branch of the
tree. The chains are stitched by location after global placement, before
the tree exists, and neighbours by location often hang on different clock
gates.

``flow/hooks/scan_reorder.tcl`` now stitches each clock domain again after
the tree, before repair. The flops of one leaf net are consecutive, the leaf
nets are cut into stripes of equal flop count from west to east, and each
chain keeps its ports. A first version that only reordered each chain's own
flops left 257 to 307 leaf nets per chain and 3,441 hold buffers. Taking the
whole domain leaves 54 to 147 leaf nets per chain:

.. code-block:: text

   Scan chain 0: 649 flops on 54 leaf nets, 1907 um of chain before, 3030 um after
   Scan chain 11: 650 flops on 142 leaf nets, 1747 um of chain before, 6635 um after
   Scan chains stitched by leaf net: 9287 scan inputs moved, 0 unloaded buffers removed
   [INFO RSZ-0046] Found 1767 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2537 hold buffers.

The chains are about twice as long in wire, 3.0 to 6.6 mm each.

Clock gates
-----------

With that tree, the latest registers sit behind the largest clock gates.
Eleven gates drive 140 to 673 flops each through three levels of buffers,
512 gates drive five to eight flops through two, and the tree builder delays
every other branch with 110 delay buffers to match the deepest. The path to
a register behind a small gate ran through ten buffers, three of them delay
buffers, the gate and two more buffers.

Settings of the tree builder did not move this. Macro clustering of 16 and
32 gates, ``-distance_between_buffers``, ``-balance_levels`` and sink
clustering left the latest arrival within 10 ps or made the skew worse.
Letting the small gates drive their flops directly, with the large ones
still buffered, also left it: the large gates set the arrival.

``flow/hooks/clock_gate_split.tcl`` now copies each gate once for each
cluster of up to 12 of its flops (``CLOCK_GATE_SPLIT_SIZE``), places the copy
at its cluster and sizes it to drive the cluster with no buffer: ``ICGx2``
up to six flops, ``ICGx3`` up to ten, ``ICGx4`` above. The copies share the
clock, enable and test enable of their gate, and the enables are buffered
again. The tree is then built to the gates and the 352 ungated registers
only (``-clk_nets``). The run added 387 copies, 982 gates in all.

.. list-table:: Register clock arrival from the port, placement parasitics with clock wires as M5, no derates
   :header-rows: 1

   * - Tree
     - Slow, min to max
     - Slow spread
     - Fast, min to max
     - Fast spread
   * - Tree through the gates' own subtrees
     - 270.5 to 346.5 ps
     - 76.1 ps
     - 164.1 to 211.0 ps
     - 46.9 ps
   * - Gates split to 48 flops, subtrees kept
     - 264.7 to 363.9 ps
     - 99.2 ps
     - not measured
     - not measured
   * - Gates split to 12 flops and sized, no subtrees (chosen)
     - 218.4 to 293.1 ps
     - 74.7 ps
     - 134.6 to 193.7 ps
     - 59.1 ps
   * - Gates split to 16 flops and sized, no subtrees
     - 224.7 to 312.1 ps
     - 87.4 ps
     - not measured
     - not measured
   * - Gates split to 8 flops and sized, no subtrees
     - 236.7 to 334.0 ps
     - 97.3 ps
     - not measured
     - not measured

In the flow run the register mean at the slow corner fell from 342.4 to
253.9 ps, and hold repair from 2,537 to 1,291 buffers:

.. code-block:: text

   Clock gates: 387 copies added, sizes ICGx4_ASAP7_75t_L 252 ICGx3_ASAP7_75t_L 678 ICGx2_ASAP7_75t_L 52
   Clock tree at slow: register mean 253.9 ps, SRAM clock pins -12.3 to 41.6 ps ahead
   Scan chains stitched by leaf net: 9226 scan inputs moved, 0 unloaded buffers removed
   [INFO RSZ-0046] Found 812 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1291 hold buffers.

Even clusters were tried too, by cutting each gate's flops at the median of
the longer side until each part held at most 12 (then 16) flops, with
``ICGx1`` to ``ICGx5`` chosen by load. They gave 1,161 (then 943) gates, and
the tree to them came out later and wider: 216.0 to 314.5 ps with 98.5 ps of
skew at 12, and 216.7 to 316.6 ps with 99.9 ps at 16, both with the SRAM
pins, against 216.2 to 291.0 ps with 74.8 ps for the clusters above (the
project's clock check, clock wires as M5). The k-means clusters were kept.

The SRAM clock pins now reach from 12.3 ps behind to 41.6 ps ahead of the
register mean, wider than the 30 ps aimed at, because the tree nets within
30 um of some pins are all one gate delay early or late. This widens the
skew over all sinks. The split is a netlist change inside the flow, and
sign-off's equivalence check proves clock gates as enables and accepts
cloned gates.

Not checked here
----------------

The figures above rest on placement parasitics. The clock wires were
estimated as M5 during the tree and repair. The project's clock check
(``scripts/clock_tree.tcl``) on the first tree, with the platform's
pessimistic clock wire estimate, gave 354.9 to 456.2 ps of insertion delay
and 101.4 ps of skew at the slow corner. The routed figures are in the
routing record. Timing on the SRAM pins rests on their typical-only views
and is an estimate.
