Runs
====

Each row is one run of the flow on the committed scripts of its time. WNS and
TNS are setup at SS, 0.63 V, 100 C in ``func`` with 5% derates (10% on the
typical-only SRAM views, so every figure on an SRAM path is an estimate).
Placement figures use placement parasitics and ideal clocks. Hold is at FF
once the tree is built. A record of each run that decided something is in the
file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``NUM_TC`` 8, kit adder map
     - Detailed placement
     - -269.9
     - -3,616
     - not run
     - not run
     - not run
     - 7,775
     - ``placement_adders.rst``
   * - ``NUM_TC`` 8, no adder map, derated
     - Detailed placement
     - +97.9
     - 0
     - not run
     - not run
     - not run
     - 8,004
     - ``placement_adders.rst``
   * - ``NUM_TC`` 4, no adder map, derated
     - Detailed placement
     - +122.7
     - 0
     - not run
     - not run
     - not run
     - 6,989
     - ``placement_adders.rst``
   * - ``NUM_TC`` 4, every cell padded in global placement
     - Detailed placement
     - +66.4
     - 0
     - not run
     - not run
     - not run
     - 6,980
     - ``placement_adders.rst``
   * - First clock tree and route (``base``)
     - Detailed routing, stopped at 70% by DRT-0255 on ``core_clk``
     - see ``route_first.rst``
     - see ``route_first.rst``
     - see ``route_first.rst``
     - 0
     - 7,765 at 60% of the first pass
     - see ``route_first.rst``
     - ``route_first.rst``
