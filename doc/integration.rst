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
     - Timing model for ``slow`` and ``fast``, each written in a session of its own
   * - ``hwamei_voq.v``
     - Final netlist
   * - ``hwamei_voq_<corner>.spef``
     - Parasitics for ``slow`` and ``fast``
   * - ``hwamei_voq_func.sdc``, ``hwamei_voq_shift.sdc``
     - The constraints of each mode that the block was signed off with, as
       standalone files that read no other file

Every timing figure on an SRAM pin rests on the typical-only macro views,
derated by 10%, and is an estimate.

The kit's extraction rules hold a single corner, so the slow and the fast
SPEF are the same extraction under two names.

``make check-views`` reads each view as you will read it and compares
each timing model with the block's own timing at its corner. The models
carry no derate, so apply the chip's derates to them. Their setup and hold
at the inputs equal the block's for ideal input edges. Each output has one
clock-to-output, the latest, which the model puts at its driver with the
whole port net. At the 10 fF load that the constraints give an output, the
model is therefore short of the block by up to 11.1 ps at SS and 15.3 ps
at FF (``scan_out[6]``), and by up to 7.0 ps on ``disp_*``. The block's
earliest clock-to-output lies up to 115.9 ps at SS and 70.5 ps at FF
before the model's (``disp_valid``), which is one more reason to time hold
flat.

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
specified at 80 ps. The eighth routed run measures 216.5 to 286.1 ps at SS
(skew 69.6 ps) and 125.8 to 181.1 ps at FF (skew 55.3 ps), with the
project's clock check on its extracted parasitics (``runs/eighth_route.rst``).
Balance the transmit engine and the link layer to the register mean, 256.4
ps from the clock pin at SS and 157.7 ps at FF.

Both resets are active low and may be asserted and released at any time, one
without the other. Hold ``core_rst_n`` low for at least 32 ``core_clk`` cycles
and ``fab_rst_n`` for at least 16 ``fab_clk`` cycles, with both clocks running.
Reset the link layer with the same ``core_rst_n``. The link layer must return
no credit while it is in reset, and must not leave reset later than the block.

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
register clock arrival. In the eighth run's sign-off (``runs/eighth_route.rst``)
the worst hold slack at FF is +5.0 ps, on ``desc_data[110]`` into
``u_ingress.port_desc[110]``, and the worst between registers is +7.6 ps.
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

Power
-----

The IR-drop limit of 3% per rail is the block's share. It takes 1.5 mW per
``fakeram_256x128`` and 0.9 mW per ``fakeregfile_128x64``, and is measured with
feed points on the block's M9 supply pins.
