First placement: counters and the adder map
===========================================

The first full-size run placed the block with ``NUM_TC`` at 8 and missed
setup at the slow corner in functional mode by 270 ps. All 30 failing
endpoints were bits 24 to 31 of the six 32-bit ``voq_csr`` counters. The
path from ``count[0]`` to ``count[31]`` ran through 31 ``HAxp5`` half adders
in a row, about 20 ps each:

.. code-block:: text

   ^ u_csr.gen_counter[5].count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   ^ _86416_/CON (FAx1_ASAP7_75t_L)
   ^ _87255_/CON (HAxp5_ASAP7_75t_L)
   ...
   v u_csr.gen_counter[5].count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                           1387.8   data arrival time
                           1117.9   data required time
                           -269.9   slack (VIOLATED)

The platform's adder map (``ADDER_MAP_FILE``) turns every adder into a
ripple chain of the kit's full and half adders. With the map left empty in
``flow/config.mk``, Yosys keeps its parallel-prefix adders, and every path
met timing after placement. The same change added about 2,000 cells.

The derates of 5% on cells and nets, and 10% on the SRAMs, were added to the
constraints between the two runs, so the second run was timed more
strictly. ``NUM_TC`` was then set to 4 in the RTL. The global placer turned
out to ignore padding given by master, so the last run pads every cell by
one site in global placement, and the padded masters alone in detailed
placement. That run is the design as it now stands.

.. list-table:: Placement at SS, 0.63 V, 100 C, functional mode, placement parasitics, ideal clocks
   :header-rows: 1

   * - Figure
     - Kit adder map, ``NUM_TC`` 8, no derate
     - No adder map, ``NUM_TC`` 8, derated
     - No adder map, ``NUM_TC`` 4, derated
     - As before, every cell padded in global placement
   * - ``core_clk`` worst slack
     - -269.9 ps
     - +97.9 ps
     - +122.7 ps
     - +66.4 ps
   * - ``core_clk`` total negative slack
     - -3616 ps
     - 0
     - 0
     - 0
   * - Failing setup endpoints
     - 30
     - 0
     - 0
     - 0
   * - ``fab_clk`` worst slack
     - +1073.6 ps
     - +1065.8 ps
     - +1059.1 ps
     - +1059.6 ps
   * - Standard cells, taps left out
     - 51,597
     - 53,557
     - 45,989
     - 45,903
   * - Standard-cell area
     - 7,775 um2
     - 8,004 um2
     - 6,989 um2
     - 6,980 um2
   * - SLVT share
     - 12.8%
     - 7.7%
     - 5.6%
     - 5.6%
   * - Outline
     - 196.83 x 131.22 um
     - 198.45 x 132.30 um
     - 190.35 x 126.90 um
     - 190.35 x 126.90 um

In the last two runs the outline came from the scan-inserted netlist (52.51%
by the hook, 52.62% measured on the floorplan database after its resizing),
with 9,832 scan flops in 15 core chains of 649 or 650 flops and one fabric
chain of 90. Padding every cell in global placement cost 56 ps. The worst
path now runs from the free-list read pointer ``u_queue.free_read[1]``
through three placement buffers (330 ps) and the next-pointer write
enables to ``u_queue.g_next[33].next_entry[6]``, with 66.4 ps to spare.
Timing repair, which the placement stage does not run, has not worked on it
yet. ``make check-floorplan`` and
``signoff run --early`` on the placed database passed.

.. image:: placement_adders.png
   :alt: Placed block, cells coloured by unit, macros in grey

The picture is made by ``make place-report`` (``flow/place_image.py``).
Cells without a unit name in their instance, the combinational gates of
the flat netlist, are grey.

Not checked here: the clock tree, hold, timing repair, routing and the fast
corner. The macro timing rests on typical-only views and is an estimate.
The placer put most of ``voq_ingress`` south of the descriptor pins rather
than beside them, which timing allows but the floorplan did not intend. It
also filled the channels between the store macros with queue logic, where
the hold buffers of the macro inputs are planned. Soft placement blockages
in those channels are the next thing to try if hold repair runs short of
room there.
