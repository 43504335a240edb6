Second routed run, the ECO and the sign-off
===========================================

This run starts from synthesis of the RTL proposed for freeze (the selector's
stage arrays packed) with every fix of the first routed run
(``first_route.rst``). Routing ran on 8 threads. The hand-off is the result
of the ECO stage that follows it.

Outline and tree
----------------

The new netlist gave the same die as before:

.. code-block:: text

   Outline: cells 6918.5 um2 as scan flops, macros 5056.1 um2
   Outline: die 190.350 x 126.900 um, core 2.160 2.160 188.190 124.740, utilization 52.51%
   Clock gates: 452 copies added, sizes ICGx4_ASAP7_75t_L 679 ICGx5_ASAP7_75t_L 291 ICGx3_ASAP7_75t_L 54 ICGx2_ASAP7_75t_L 23
   Clock tree: 5 SRAM clock buffers resized
   Clock tree at slow: register mean 267.1 ps, SRAM clock pins 24.7 to 41.6 ps ahead
   [INFO RSZ-0032] Inserted 1292 hold buffers.

Scan tail fault
---------------

The first attempt of this run reported -74.7 ps of setup and -99.9 ps of
hold after the tree, on paths from ``u_ahb.hreadyout`` (``fab_clk``) into
``u_csr`` words (``core_clk``). The synthesized netlist has no such path.
When the chains were stitched again, the hook moved the input of the buffer
that led from the old last flop of chain 15 (``u_ahb.br_wdata[12]``) to
``scan_out[15]``. That buffer also drove eight functional loads, which then
hung on ``hreadyout``. The hook now moves only the part of the path that
serves the port alone, and the run was started again from the tree. In the
first routed run the path to each ``scan_out`` had served the port alone, and
equivalence had passed. The scan shift check and equivalence both judge this
now.

Routing
-------

Global routing had no overflow. Repair kept setup at +20.3 ps, against the
new margin of 20 ps, and hold at +10.0 ps. Detailed routing converged to one
marker and stayed there for 40 iterations, in 32 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17715.
   [INFO DRT-0199]   Number of violations = 1990.
   [INFO DRT-0199]   Number of violations = 1103.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Lef58EolKeepOut
     srcs: net:enq_word\[146\] net:u_queue.u_store_ram_0_2.rd_data\[46\]
     bbox = (168.1890, 8.8560) - (168.1890, 8.8800) on Layer M4

The final report, each corner from its own SPEF:

.. code-block:: text

   Final: slow  setup worst     20.8 ps  total       0.0 ps  failing endpoints 0
   Final: fast  hold  worst      3.5 ps  total       0.0 ps  failing endpoints 0

The 20 ps margin held through detailed routing, which lost nothing this
time.

Clock tree on the routed block
------------------------------

The project's clock check on the extracted parasitics, without derates:

.. code-block:: text

   clock_tree: core_clk at slow: insertion delay min 211.9 mean 253.0 max 298.3 ps, skew 86.4 ps (limit 80)
     macro clock pins 32.5 ps ahead of the register mean 253.1 ps (12.2 to 41.2)
   clock_tree: core_clk at fast: insertion delay min 124.8 mean 154.9 max 196.2 ps, skew 71.4 ps

Insertion delay is met at both corners. Skew misses by 6.4 ps at SS. The
earliest sinks are SRAM clock pins that lead by up to 41 ps, and the latest
are flops behind ``ICGx5`` copies of the ingress skid and selector gates,
whose own clock inputs are late on the tree. Two trims were tried on this
database and dropped. Making the late gates larger (up to ``ICGx8DC``) moved
their flops by a few picoseconds at most, because the lateness is at the
gates' inputs. A ``BUFx2`` in series with the leading SRAM pins delayed them
by about 30 ps, past the target on the other side, so none was kept.

ECO
---

The ECO stage (``make eco``, ``flow/eco.tcl``) reads each corner's SPEF,
repairs hold to the 10 ps margin, and routes again the nets of the router's
marker:

.. code-block:: text

   ECO: 1 router markers left by detailed routing
   ECO: 73 new or resized cells, 148 nets to route again
