Integration notes
=================

These notes are for you when you place ``hwamei_voq`` on the NIC. The block is
one flat hard macro with its own clock trees. Two copies are used, one for
each network port.

Views
-----

``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``hwamei_voq.gds``
     - Layout, with the kit's cells as instances
   * - ``hwamei_voq.lef``
     - Abstract for placement and routing at the chip
   * - ``hwamei_voq_<corner>.lib``
     - Timing model for setup (max) at ``slow`` and ``fast``, each corner
       written in a session of its own
   * - ``hwamei_voq_<corner>_min.lib``
     - Timing model for hold (min) at ``slow`` and ``fast``, written in the
       same session as the corner's max model
   * - ``hwamei_voq.v``
     - Final netlist
   * - ``hwamei_voq_<corner>.spef``
     - Parasitics for ``slow`` and ``fast``
   * - ``hwamei_voq_func.sdc``, ``hwamei_voq_shift.sdc``
     - The constraints of each mode that sign-off timed the block with, as
       standalone files that read no other file

Every timing figure on an SRAM pin rests on the typical-only macro views,
derated by 10%, and is an estimate.

The kit's extraction rules hold a single corner, so the slow and the fast
SPEF are the same extraction under two names.

Read ``hwamei_voq_<corner>.lib`` for setup and ``hwamei_voq_<corner>_min.lib``
for hold. In OpenSTA this is ``read_liberty -max hwamei_voq_slow.lib`` and
``read_liberty -min hwamei_voq_slow_min.lib``. The two models have the same
cell, pins and arcs, and the same setup and hold checks at the inputs. They
differ only in the clock-to-output tables. The max model gives each output
its latest clock-to-output. In the min model each output's tables, rise and
fall apart, are lowered by the most that they lie after the block's earliest
clock-to-output. That is timed with the port net alone, with 10 fF outside,
and at every point of the table's load index above the port net's own
capacitance. The min model therefore lies at or before the block at each of
those loads.

``make check-views`` reads each view as you will read it and compares
each timing model with the block's own timing at its corner. The models
carry no derate, so apply the chip's derates to them. Their setup and hold
at the inputs equal the block's for ideal input edges. The models put each
output's whole port net at its driver. At the 10 fF load that the
constraints give an output, the max model is therefore short of the block
by up to 9.9 ps at SS and 14.0 ps at FF (``scan_out[5]``), and by up to
1.7 ps on ``disp_*``. The block's earliest clock-to-output lies up to
139.5 ps at SS and 94.6 ps at FF before the max model's (``desc_ready``).
These figures are from the views of the release 1.0 run
(``runs/release_1_0.rst``). The check reads both models into one session
with ``-max`` and ``-min``, and it fails where the min model's
clock-to-output, with no load or 10 fF outside, lies more than 0.01 ps
after the block's earliest.

Pins and layers
---------------

Descriptor pins are on the west edge, dispatch and credit pins on the east
edge, acknowledgment pins on the north edge, and AHB, clock, reset and scan
pins on the south edge. Signal pins and wires of the block use M2 to M7.
Supply pins are on M9, and M8 and M9 carry the block's power straps.

Every third M7 track over the block, counted from the M7 track origin, is kept
free for your routing. The LEF abstract shows the M7 obstructions as the
block's real shapes, so those tracks stay open in the abstract too.

Clocks and resets
-----------------

``core_clk`` (850 MHz) and ``fab_clk`` (400 MHz) are asynchronous. The core
clock's insertion delay inside the block is at most 350 ps, and its skew is
specified at 80 ps. The release 1.0 run measures 231.8 to 286.2 ps at SS
(skew 54.4 ps) and 134.7 to 181.1 ps at FF (skew 46.5 ps) over all 9,880
sinks, with the project's clock check on its extracted parasitics
(``runs/release_1_0.rst``). Balance the transmit engine and the link layer
to the register mean, 257.8 ps from the clock pin at SS and 157.9 ps at FF.
The SRAM clock pins lie 16.7 ps (SS) and 16.3 ps (FF) ahead of it on average.
``fab_clk`` reaches its 91 registers in 85.1 to 93.8 ps at SS and 49.3 to
54.5 ps at FF.

Both resets are active low and may be asserted and released at any time, one
without the other. Hold ``core_rst_n`` low for at least 32 ``core_clk`` cycles
and ``fab_rst_n`` for at least 16 ``fab_clk`` cycles, with both clocks running.
Reset the link layer with the same ``core_rst_n``. The link layer must return
no credit while it is in reset, and must not leave reset later than the block.
With ``fab_rst_n`` low and no AHB access, ``hreadyout`` is high and ``hresp``
low from the fourth ``fab_clk`` edge, from any power-up state. An address
phase taken from the third ``fab_clk`` edge after ``fab_rst_n`` falls through
the second edge after it rises gets one wait state and then the two-cycle
ERROR response, and is not performed. An access under way when the fabric reset takes effect ends OKAY, unless
its ERROR response had begun, which then ends with its second cycle (see
:doc:`interface`).

Interfaces
----------

Budgets at the ports count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``desc_*``
     - 500 ps in and out
   * - ``disp_*``
     - 590 ps out
   * - ``crd_return``
     - 530 ps in
   * - ``ack_*``
     - 420 ps in
   * - AHB-Lite
     - 1.1 ns in and out
   * - Scan, and every port in shift
     - 40% of the period

The outside driver is taken as ``BUFx4_ASAP7_75t_L`` and the load as 10 fF.

Hold at the inputs is timed with a minimum input delay of 0 from the mean
register clock arrival. In the release 1.0 run's sign-off
(``runs/release_1_0.rst``) the worst hold slack at FF is +9.9 ps, and the
worst setup slack at SS is +41.8 ps.
Time hold flat at the top, with the block's netlist and SPEF, rather than
on the timing model alone, and give every ``desc_*``, ``crd_return`` and
``ack_*`` input at least 10 ps of hold margin from outside.

The AHB slave needs nothing from the interconnect beyond AHB-Lite. ``hready``
can be tied straight to ``hreadyout`` on a bus with this slave alone.

``LINK_BUFFERS`` must equal the link layer's buffer count for each VC. Software
must write every route set and estimate word it uses before it sets
``CTRL.INGRESS_EN``, because SRAM contents are unknown after power-up.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
are on ``core_clk`` and chain 15 on ``fab_clk``. Each chain inverts an odd or
even number of times, as listed by the scan shift check. The order of the
flops in each chain is set after the clock tree, so take it from the final
netlist (``hwamei_voq.v``) when you generate patterns. Hold ``test_mode``
high in shift and capture, so the resets bypass their synchronizers, and
``scan_en`` high to shift.

The 950 MHz grade
-----------------

``hwamei_voq_950`` is the same block with ``core_clk`` at 950 MHz (1052 ps).
It is a drop-in for release 1.0: the same RTL and netlist, the same outline,
pins, pin layers and reserved M7 tracks, the same port budgets in ps and the
same ``fab_clk`` and scan timing. ``make views LEVEL=hwamei_voq_950`` writes
its views into ``build/hwamei_voq_950/views/`` under the same names, and
``make compare-abstracts LEVEL=hwamei_voq_950`` holds its abstract to
release 1.0's (``flow/levels/release_1_0.lef``): every pin on the same layer
at the same place, and every reserved M7 track that is free in 1.0's
abstract free in the grade's. The block's other M7
shapes are its own wires and differ from 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 and 1.1, 850 MHz
     - Grade, release 1.1
   * - ``core_clk`` insertion delay at SS
     - 231.8 to 286.2 ps
     - 221.3 to 279.9 ps
   * - ``core_clk`` insertion delay at FF
     - 134.7 to 181.1 ps
     - 129.6 to 172.2 ps
   * - Skew over every sink, SS and FF
     - 54.4 ps, 46.5 ps
     - 58.6 ps, 42.6 ps
   * - Register mean at SS and FF
     - 257.8 ps, 157.9 ps
     - 256.6 ps, 156.4 ps
   * - Static IR drop, VDD and VSS
     - 2.21%, 1.66%
     - 2.31%, 1.77%
   * - Power in ``test=workload`` at TT
     - 67.9 mW
     - 75.4 mW

Both register means lie within 10 ps of 1.0's, which the project's clock
check holds, so a chip balanced to release 1.0 keeps its balance and its
10 ps of input hold margin with the grade. The IR drop and power of the
grade take 1.68 mW per ``fakeram_256x128`` and 1.01 mW per
``fakeregfile_128x64``, 1.0's figures scaled by the clock ratio, and are
estimates. The grade's figures are from release 1.1's run of commit
``517cf85`` (``runs/release_1_1.rst``), equal to those of its run 2
(``runs/grade_950.rst``). Its abstract is pin for pin equal to 1.0's and keeps all 992 reserved M7
tracks free. The grade's first run placed its pins by timing and moved 257
of them, so every pin is now placed where release 1.0 has it. The grade's
views are a hand-off of release 1.1 (commit ``517cf85``).

The eight-class derivative
--------------------------

``hwamei_voq_tc8`` holds eight traffic classes per VC (64 VOQs) and reads
``ID`` as 0x564F5108. It keeps the ports, pin edges, clocks, budgets, grid
and product rules of ``hwamei_voq`` at 850 MHz, but it is not a drop-in for
release 1.0: its outline, pin positions and abstract are its own. ``make
views LEVEL=hwamei_voq_tc8`` writes its views into
``build/hwamei_voq_tc8/views/``, with the same files and checks as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hwamei_voq_tc8``
   * - Outline
     - 200.07 by 133.38 um (26,685.3 um2), core 2.16 um inside
   * - Pins
     - 472 signal pins on the edges given above, spread over the outline, and the supply pins on M9
   * - Reserved M7 tracks
     - 1,042, every third from the M7 track origin
   * - ``core_clk`` insertion delay, every sink
     - 226.1 to 294.3 ps at SS, 135.8 to 194.1 ps at FF
   * - ``core_clk`` skew
     - 68.3 ps at SS, 58.3 ps at FF
   * - Register mean at SS and FF
     - 260.8 ps, 162.3 ps
   * - SRAM clock pins ahead of the register mean
     - 19.6 ps at SS, 16.0 ps at FF
   * - Static IR drop, VDD and VSS
     - 1.67% (11.7 mV), 1.65% (11.5 mV)
   * - Power in ``test=workload`` at TT
     - 69.3 mW, 1.38 mW of it leakage

Balance a chip that uses the derivative to its own register mean, not to
1.0's. The IR drop and power take 1.5 mW per ``fakeram_256x128`` and
0.9 mW per ``fakeregfile_128x64`` and are estimates. The figures are from
the derivative's first routed run (``runs/tc8_route.rst``), whose sign-off
run with ``--record`` ended ``SIGNOFF PASS``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9. The block's grid has rails
on M1 and M2, straps on M5 and M6 at a 5.4 um pitch, M7 straps on the tracks
that the reservation leaves, and straps of 1.6 um on M8 and M9 at a 10.8 um
pitch. Join it from above M9.

The IR-drop limit of 3% per rail is the block's share. It takes 1.5 mW per
``fakeram_256x128`` and 0.9 mW per ``fakeregfile_128x64``, as the SRAMs have
no power view, and is measured with feed points on the block's M9 supply
pins. The release 1.0 run's sign-off reads 2.21% (15.5 mV) of static drop and 67.9 mW of
power in ``test=workload`` at TT, both estimates for that reason.

What rests on the typical-only SRAM views, derated by 10% at every corner, is
an estimate: setup and hold on every path into or out of an SRAM, the SRAM
clock pins' arrival, IR drop and power.
