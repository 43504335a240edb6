Hwamei-VOQ interface
====================

This document gives what you see at the ports and registers of
``hwamei_voq``, fully enough to verify the block from. The function behind it
is in :doc:`spec`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``NUM_TC``
     - 4
     - Traffic classes per VC, 4 to 8, set by the size (see :doc:`spec`)
   * - ``LINK_BUFFERS``
     - 32 for each VC
     - Link-layer buffer count per VC, 8 bits each, VC 0 in bits 7:0

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - south
     - Fabric clock, 400 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - south
     - Fabric reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - west
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - west
     - Ready to accept a descriptor
   * - ``desc_data``
     - in
     - 128
     - core
     - west
     - Descriptor
   * - ``disp_valid``
     - out
     - 1
     - core
     - east
     - Packet valid, one cycle per packet
   * - ``disp_data``
     - out
     - 160
     - core
     - east
     - Route (159:128) and descriptor (127:0)
   * - ``crd_return``
     - in
     - 8
     - core
     - east
     - One credit returned for each set bit, bit ``v`` for VC ``v``
   * - ``ack_valid``
     - in
     - 1
     - core
     - north
     - Acknowledgment valid
   * - ``ack_data``
     - in
     - 48
     - core
     - north
     - Acknowledgment
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - fab
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - fab
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - south
     - Test mode, 0 in functional mode; resets bypass their synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - Scan chain inputs, bit 15 on ``fab_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - Scan chain outputs, low in the RTL

Descriptor port
~~~~~~~~~~~~~~~

A descriptor transfers at a ``core_clk`` edge where ``desc_valid`` and
``desc_ready`` are both high. ``desc_valid`` may rise and fall at any edge,
and ``desc_data`` matters only with ``desc_valid`` high. ``desc_ready`` is low
while the core is in reset, while ``CTRL.INGRESS_EN`` is 0, and while the store
has no unreserved entry. With the block enabled, credit available and no
software access to the SRAMs, ``desc_ready`` stays high and one descriptor is
accepted every cycle.

Dispatch port
~~~~~~~~~~~~~

``disp_valid`` is high for one cycle per packet and ``disp_data`` carries it.
Between packets ``disp_data`` holds the last packet sent, across a core reset
too. The link layer has no ready. ``disp_data`` is driven from flops and
``disp_valid`` from a flop gated by the synchronized core reset. ``disp_valid`` is
low while the core is in reset. Packets of one VOQ leave in the order they were
accepted. Packets of different VOQs leave in the order of the two-level
round-robin (see :doc:`spec`), so the order between VOQs is not a property of
the port.

In an idle block with credit, a descriptor accepted at edge 0 is launched on
``disp_data`` at edge 10 and sampled by the link layer at edge 11. The bound is
14.

Every accepted descriptor either leaves exactly once or is dropped because its
group has no valid route, unless a core reset intervenes.

Credit port
~~~~~~~~~~~

The link layer holds ``LINK_BUFFERS[v]`` credits for VC ``v`` after reset. The
block sends a packet on VC ``v`` only while it holds a credit for it, and each
packet uses one. A credit returned at edge ``E`` can be used from edge
``E+2``. Returns beyond the buffer count are dropped and set
``STATUS.CREDIT_ERR[v]``. The link layer returns no credit in reset, and the
block ignores ``crd_return`` in reset.

Acknowledgment port
~~~~~~~~~~~~~~~~~~~

An acknowledgment transfers at every edge where ``ack_valid`` is high; there is
no ready. It is ignored while the core is in reset or ``CTRL.FEEDBACK_EN`` is
0. Otherwise it is counted exactly once, in ``CNT_ACK_FOLDED``,
``CNT_ACK_DROP_FULL`` or ``CNT_ACK_DROP_AGE``, once it has left the block's
queues. A folded acknowledgment updates the estimates as given in
:doc:`spec`.

AHB-Lite port
~~~~~~~~~~~~~

The slave decodes ``haddr[11:0]``. An address phase is taken at a ``fab_clk``
edge with ``hsel``, ``htrans[1]`` and ``hready`` high. IDLE and BUSY transfers
get a zero-wait OKAY. Each access is held in wait states (``hreadyout`` low)
until the core has performed it, a few ``fab_clk`` cycles. ``hrdata`` is valid
in the last cycle of a read, and holds that value until the next read that
ends with OKAY. An ERROR response takes two cycles: ``hresp``
high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high.

An access ends with ERROR when:

* the address is not in the register map, or the register is read-only and
  the access is a write,
* ``hsize`` is not 2 (word) or ``haddr[1:0]`` is not 0,
* the core is in reset when the access starts, or enters reset before the
  access is performed,
* its address phase is taken while the fabric side is in reset (see `Where
  requests meet`_).

A write that ends with ERROR changes nothing. A read that ends with ERROR
returns no defined data.

Registers
---------

Addresses are byte addresses on ``haddr``. Every register is 32 bits. Bits
not listed read as 0 and ignore writes. Values are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0 ``INGRESS_EN``, 1 ``FEEDBACK_EN``
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0
     - 7:0 ``CREDIT_ERR``, one sticky bit per VC; writing 1 clears
   * - 0x008
     - ``WEIGHT``
     - RW
     - 0x111
     - 3:0 ``W_EST``, 7:4 ``W_DEPTH``, 11:8 ``W_HOP``
   * - 0x00C
     - ``BIAS``
     - RW
     - 0x10
     - 15:0 ``BIAS``
   * - 0x010
     - ``FOLD``
     - RW
     - 0x4002
     - 2:0 ``SHIFT``, 15:8 ``MAX_AGE`` (cycles; 0 drops every acknowledgment that is not issued in its first cycle)
   * - 0x014
     - ``TC_MAP``
     - RW
     - 0xFAC688
     - 3 bits per traffic class ``t`` at ``3t+2:3t``; reset maps each class to itself
   * - 0x020
     - ``ROUTE_CMD``
     - RW
     - 0
     - 7:0 ``GROUP``, 8 ``WRITE``; a write starts the access
   * - 0x024
     - ``EST_CMD``
     - RW
     - 0
     - 7:0 ``GROUP``, 8 ``WRITE``; a write starts the access
   * - 0x040 + 4i
     - ``ROUTE_DATA0`` to ``ROUTE_DATA7``
     - RW
     - 0
     - Route word of slot ``i``
   * - 0x060
     - ``EST_DATA_LO``
     - RW
     - 0
     - Estimates of slots 0 to 3, slot ``i`` in bits ``8i+7:8i``
   * - 0x064
     - ``EST_DATA_HI``
     - RW
     - 0
     - Estimates of slots 4 to 7, slot ``i`` in bits ``8(i-4)+7:8(i-4)``
   * - 0x080
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - Descriptors accepted
   * - 0x084
     - ``CNT_DISPATCHED``
     - RO
     - 0
     - Packets dispatched
   * - 0x088
     - ``CNT_NO_ROUTE``
     - RO
     - 0
     - Descriptors dropped for want of a valid route
   * - 0x08C
     - ``CNT_ACK_FOLDED``
     - RO
     - 0
     - Acknowledgments folded
   * - 0x090
     - ``CNT_ACK_DROP_FULL``
     - RO
     - 0
     - Acknowledgments dropped at a full FIFO
   * - 0x094
     - ``CNT_ACK_DROP_AGE``
     - RO
     - 0
     - Acknowledgments dropped for age
   * - 0x0A0 + 4v
     - ``CREDIT0`` to ``CREDIT7``
     - RO
     - ``LINK_BUFFERS[v]``
     - 7:0 credit count of VC ``v``
   * - 0x0C0 + 4v
     - ``DEPTH0`` to ``DEPTH7``
     - RO
     - 0
     - 8:0 descriptors held in VC ``v``'s VOQs
   * - 0x0E0
     - ``ID``
     - RO
     - 0x564F5104 for ``NUM_TC`` = 4
     - 31:8 0x564F51, 7:0 ``NUM_TC``

The command registers read back the last value written. A read command loads
``ROUTE_DATA0`` to ``ROUTE_DATA7`` with the group's route set, or
``EST_DATA_LO`` and ``EST_DATA_HI`` with its estimate word. A write command
writes the window to the group's route set or estimate word. The AHB transfer
that writes a command register completes after the access has been performed.

Counters count events in the core domain. They wrap from 0xFFFFFFFF to 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Enqueue and pick on one VOQ at one edge
     - The pick takes the old head. If the VOQ held one entry, the new entry becomes its head. Order within the VOQ is kept.
   * - Enqueue to an empty VOQ and a pick of it
     - The new entry can be picked at the next edge at the earliest.
   * - Two picks on one VC in consecutive cycles with one credit left
     - Only the first is made. The credit counter never goes below 0.
   * - Credit return and pick on one VC at one edge
     - The counter takes both: ``credit - pick + return``, where the return is the one registered at the edge before.
   * - Return beyond the buffer count
     - The return is dropped and ``STATUS.CREDIT_ERR[v]`` is set. The counter stays at ``LINK_BUFFERS[v]``.
   * - Two acknowledgments of one group in consecutive cycles
     - Both are folded, in arrival order, each on the result of the other. No update is lost.
   * - Acknowledgment and lookup of one group in the same cycles
     - The lookup sees the estimate with some prefix, in arrival order, of the group's folds; which in-flight folds it includes is free. A lookup that starts after every earlier fold has been written sees all of them.
   * - Software estimate write and a fold of the same group
     - Applied in the order they enter the fold stage. A fold of an acknowledgment that arrived after the command's AHB transfer completed applies on top of the written word.
   * - Software route-set or estimate access and a lookup
     - The software access takes a whole lookup cycle. A descriptor accepted after the command's transfer completes sees the new contents; one accepted earlier sees the old or the new.
   * - Software read of a counter and the event it counts
     - The read returns the count at the core edge that performed it; order is free against events in the same cycles.
   * - Software write of ``CTRL.INGRESS_EN`` = 0 and a descriptor
     - ``desc_ready`` falls within two cycles after the core performs the write. Descriptors already accepted proceed.
   * - Software write of a configuration register and traffic
     - A write of ``WEIGHT``, ``BIAS`` or ``TC_MAP`` applies to every descriptor accepted after its AHB transfer completes, and a write of ``FOLD`` or ``CTRL.FEEDBACK_EN`` to every acknowledgment that arrives after it completes. Those already in flight may use the old or the new value of each field.
   * - AHB access while the core is in reset
     - ERROR. Nothing is written.
   * - AHB access when the core enters reset during it
     - ERROR or OKAY. An access that ends OKAY was performed. A write that ends ERROR was performed once or not at all, and a read that ends ERROR returns no defined data.
   * - AHB access whose address phase is taken from the third fabric edge after ``fab_rst_n`` falls through the second fabric edge after it rises, the reset's tail included
     - One wait state, then the two-cycle ERROR response. Nothing is performed.
   * - AHB access in the first cycle after a reset ends
     - Served normally once the core is out of reset (ERROR while the core is still in reset). After a fabric reset, the first such address phase is at the third fabric edge after ``fab_rst_n`` rises.
   * - Fabric reset while an access is under way
     - It ends OKAY (a read with the previous ``hrdata``) unless its ERROR response had begun, which then ends with its second cycle, and it is performed once if it had reached the core, otherwise not at all. An address phase at the first or second fabric edge after ``fab_rst_n`` falls is such an access. The next access after the reset is served normally.

Reset values at the ports
-------------------------

While the core is in reset ``desc_ready`` and ``disp_valid`` are low.
``disp_data`` is not reset and holds no defined value until the first packet.
While the fabric side is in reset ``hreadyout`` is high and ``hresp`` low,
except for the response to an address phase taken in reset and the second cycle of an ERROR response that had begun, as given above. With no access, this holds
from the fourth fabric edge with ``fab_rst_n`` low, from any power-up state
and with ``hready`` tied to ``hreadyout``. ``scan_out`` is low in the RTL. No
control output is unknown once both synchronized resets have been asserted
for two cycles.

Edges at the ports
------------------

These are the edges that the RTL gives, counted in ``core_clk`` edges (or
``fab_clk`` edges on the AHB side) from the pin.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - ``desc_ready`` low after ``core_rst_n`` falls
     - From the second core edge (the synchronizer's output gates it)
   * - ``disp_valid`` low after ``core_rst_n`` falls
     - From the second core edge. A packet launched at that edge may still load ``disp_data``, which then changes once while ``disp_valid`` is low.
   * - ``DEPTHn`` and the selector's ``depth(v)``
     - Rise at the enqueue edge and fall at the pop edge, one edge after the pick
   * - A fold written into the estimate bank
     - Within ``MAX_AGE + 16`` edges of the acknowledgment's arrival, or dropped and counted
   * - AHB accesses around a core reset
     - The master samples the first ERROR cycle no earlier than the fourth fabric edge after the second core edge after the pin falls. An access taken from then until the pin rises ends ERROR, and either response is possible until the fifth fabric edge after the third core edge after it rises.
   * - A credit returned in the first cycle after a core reset
     - Counted, or ignored, or flagged in ``CREDIT_ERR``: the link layer returns none then
   * - ``hrdata`` across ERROR reads and fabric resets
     - Held
   * - Either reset with ``test_mode`` high
     - Takes effect at the first edge after the pin changes, because the pin bypasses the synchronizer

Reset lengths
-------------

``core_rst_n`` must stay low for at least 32 ``core_clk`` cycles and
``fab_rst_n`` for at least 16 ``fab_clk`` cycles, with both clocks running.
Either reset can be asserted alone, at any time, and either can end first.
