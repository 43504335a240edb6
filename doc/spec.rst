Hwamei-VOQ specification
========================

Hwamei-VOQ is the ingress virtual-output-queue scheduler of the Dragonfly NIC.
It takes one 128-bit descriptor a cycle from the transmit engine, chooses one of
eight source routes for it, stores it in one of ``8 * NUM_TC`` virtual output queues (VOQs)
and sends one 160-bit packet a cycle to the link layer, only on a virtual channel
(VC) that holds link credit. Acknowledgments from the network carry queue depths
that are folded into per-route congestion estimates. Software configures the
block and reads its counters over a 32-bit AHB-Lite port.

The block is one flat level, ``hwamei_voq``, built on ASAP7 with
OpenROAD-flow-scripts for 850 MHz at SS, 0.63 V, 100 C. Two instances sit on
the NIC, one for each 400 Gb/s network port. Ports and registers are given in
:doc:`interface`, which is the reference for verification. This document gives
the function, the timing of the pipeline, the clocking and reset behaviour, and
the derivation of the main sizes.

Overview
--------

.. code-block:: text

   desc_* --> voq_ingress --> voq_lookup --> voq_select --> voq_queue --> voq_dispatch --> disp_*
                                 |   ^                        (store)          ^
                   route sets ---+   | estimates                                |
                   (2 x 256x128)     | (2 x 128x64)                         crd_return
                                 voq_feedback <-- ack_*
   AHB --> voq_ahb ==(bridge)==> voq_csr  (fab_clk | core_clk)

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
   * - ``voq_ingress``
     - Port registers, a two-entry skid buffer and store reservations. ``desc_ready`` is driven from a flop and is forced low while the synchronized core reset is asserted.
   * - ``voq_lookup``
     - Reads the route set and the estimate word of the descriptor's group. Serves software access to both memories.
   * - ``voq_select``
     - Computes the cost of each of the eight routes, picks the best valid one and forms the dispatch word.
   * - ``voq_queue``
     - Keeps the VOQs as linked lists in flops over the 256-entry store.
   * - ``voq_dispatch``
     - Two-level round-robin pick over VCs with credit, credit counters, store read and the output register.
   * - ``voq_feedback``
     - Folds acknowledgment depth samples into the estimates by read-modify-write.
   * - ``voq_csr``
     - Core-domain configuration registers and counters.
   * - ``voq_ahb``
     - Fabric-domain AHB-Lite slave and its half of the request and acknowledge bridge.

Sizing parameter
~~~~~~~~~~~~~~~~

``NUM_TC`` sets the traffic classes per VC and so the number of VOQs,
``8 * NUM_TC``. The plan allows 4 to 8. The rate does not depend on it.
Releases 1.0 and 1.1 (``hwamei_voq`` and the speed grade ``hwamei_voq_950``)
use 4, chosen from the first synthesis, see `Size`_. The eight-class
derivative ``hwamei_voq_tc8`` uses 8 at 850 MHz on an outline of its own.

The testbench cannot override parameters, so ``NUM_TC`` takes its default
from the define ``HWAMEI_VOQ_NUM_TC`` (4 when it is not defined). The
derivative's design file ``designs/hwamei_voq_tc8.json`` gives the define to
the testbench, its flow settings (``flow/levels/hwamei_voq_tc8.mk``) give it
to synthesis, and the own checks that read the RTL take it from the level's
design file. The top module keeps its name and ports at either value.

.. list-table:: What changes with ``NUM_TC`` = 8
   :header-rows: 1

   * - Item
     - ``NUM_TC`` = 4
     - ``NUM_TC`` = 8
   * - VOQs, and the width of a VOQ index
     - 32, 5 bits
     - 64, 6 bits
   * - ``ID``
     - 0x564F5104
     - 0x564F5108
   * - Queue class of traffic class ``t`` (``TC_MAP`` field ``m``)
     - ``min(m, 3)``, so classes 4 to 7 share queue class 3 at reset
     - ``m``, every class its own queue at reset
   * - A backlogged class is served within
     - 4 picks of its VC
     - 8 picks of its VC
   * - Per-VOQ state: head, second, tail (8 bits each), count (9 bits), clock gate
     - 32 sets
     - 64 sets
   * - ``DEPTH0`` to ``DEPTH7``
     - the sum of the VC's 4 VOQ counts, 0 to 256
     - the sum of its 8 VOQ counts, 0 to 256, in the same 9 bits
   * - Size
     - see `Size`_
     - see `The eight-class derivative`_

The link layer's buffer count for each VC is the parameter ``LINK_BUFFERS``, a
packed vector of eight 8-bit counts with VC 0 in bits 7:0. Its default is 32
for every VC.

Word formats
------------

.. list-table:: Descriptor (``desc_data``, 128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Destination group
   * - 10:8
     - Traffic class
   * - 127:11
     - Payload, carried unchanged

.. list-table:: Route word (32 bits, slot ``i`` of a route set)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid
   * - 30:28
     - Hop count
   * - 27:25
     - VC used at the first hop
   * - 24:0
     - Source route (path)

A route set holds eight route words. Slots 0 to 3 are minimal routes and
slots 4 to 7 non-minimal ones. The estimate word of a group holds eight
unsigned 8-bit estimates, slot ``i`` in bits ``8i+7:8i``.

.. list-table:: Acknowledgment (``ack_data``, 48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Group
   * - 15:8
     - Update mask, bit ``i`` for route slot ``i``
   * - 47:16
     - Depth samples, 4 bits each, slot ``i`` in bits ``16+4i+3:16+4i``

The dispatch word (``disp_data``, 160 bits) is the chosen route word in bits
159:128 above the descriptor in bits 127:0.

Data path
---------

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Edges are rising edges of ``core_clk``, counted from the edge that completes
the descriptor handshake (edge 0).

.. list-table:: Pipeline of one descriptor in an idle block with credit
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - Handshake; the descriptor enters the ingress register and reserves a store entry
   * - 1
     - The group addresses both route-set macros and the estimate bank
   * - 2
     - Route set (256 bits) and estimate word (64 bits) are registered with the descriptor
   * - 3 to 6
     - Selector: cost terms, sums, pairwise minimum, decision and VOQ index
   * - 7
     - Enqueue: store write and linked-list update, or a drop
   * - 8
     - The dispatcher can pick the VOQ
   * - 9
     - The store is read at the picked entry, and the entry returns to the free list
   * - 10
     - The packet is in the output register and on ``disp_data``

The idle latency, from the acceptance edge to the edge that launches the
packet on ``disp_data``, is 10 cycles. The bound is 14 cycles, so four cycles
remain for stages that timing or distance may need. The link layer samples the
packet at the edge after launch. The testbench prints this figure as
``FIGURE idle_latency_cycles``.

The sustained rate is one descriptor in and one packet out per cycle, while
software does not access the SRAMs and the link returns credit at that rate.

Ingress
~~~~~~~

A descriptor is accepted at an edge where ``desc_valid`` and ``desc_ready``
are both high. ``desc_ready`` is high in a cycle only when all of the following
held at the edge before it: the ingress is enabled (``CTRL.INGRESS_EN``), the
skid buffer can take a descriptor whatever leaves it in that cycle, and at
least one store entry is unreserved beyond the one that a descriptor accepted
at that edge takes. A store entry is reserved at acceptance and released when
its entry is freed at the store read, or when the descriptor is dropped. A
release by a drop counts for ``desc_ready`` at the enqueue edge, and a release
at the store read from the edge after the read. Because every accepted
descriptor holds a reservation, the store never overflows and the enqueue
stage never stalls. The ingress enable resets to 0, so no descriptor is
admitted until software has written the route sets.

``desc_ready`` assumes a handshake whenever it is high, which keeps
``desc_valid`` out of the ready logic. So each software access to the SRAMs
costs one cycle of ``desc_ready`` low at the port, and ``desc_ready`` can be low
while exactly one store entry is unreserved.

The lookup stage takes the oldest descriptor of the skid buffer in every cycle
that software does not use the SRAMs. A software access to a route set or an
estimate word takes one lookup cycle, in which no descriptor advances.

Lookup
~~~~~~

The route set of group ``g`` is at address ``g`` of both ``fakeram_256x128``
macros, slots 0 to 3 in the first and slots 4 to 7 in the second, slot ``i``
of each in bits ``32(i mod 4)+31:32(i mod 4)``. The estimate word of group
``g`` is in bank ``b = g[7] ^ g[6] ^ ... ^ g[0]`` (the parity of the group) at
word ``g[7:1]`` of that bank's ``fakeregfile_128x64``. The pair
``(b, g[7:1])`` is unique for each group. Banking by parity rather than by
group bit 0 keeps strided traffic, such as all even groups, spread over both
banks (review case S3).

Route selection
~~~~~~~~~~~~~~~

For each slot ``i`` with route word ``r`` and estimate ``e``:

.. code-block:: text

   cost(i) = W_EST * e + W_DEPTH * depth(r.vc) + W_HOP * r.hops

``W_EST``, ``W_DEPTH`` and ``W_HOP`` are the 4-bit fields of the ``WEIGHT``
register. ``depth(v)`` is the number of descriptors held in VC ``v``'s VOQs
(0 to 256) as registered when the selector samples it, that is, the value
held after edge 2, which the cost terms sample at edge 3. The products are
12, 13 and 7 bits wide. The largest cost is 7,770, so the cost is computed
exactly in 13 bits and no saturation is needed.

#. Invalid routes (bit 31 clear) are excluded.
#. The best minimal route is the valid slot of 0 to 3 with the lowest cost,
   ties to the lower slot. The best non-minimal route is found the same way in
   slots 4 to 7.
#. The non-minimal route is chosen when no minimal route is valid, or when
   ``cost(non-minimal) + BIAS < cost(minimal)``, with the 16-bit ``BIAS``
   register and the sum in 17 bits. Otherwise the minimal route is chosen.
#. When no route of the group is valid, the descriptor is dropped at the
   enqueue stage, ``CNT_NO_ROUTE`` counts it and its store reservation is
   released.

The chosen route's VC field gives the VOQ's VC. The descriptor's traffic class
``t`` (bits 10:8) is mapped by the ``TC_MAP`` field ``m = TC_MAP[3t+2:3t]`` to
the queue class ``min(m, NUM_TC-1)``. The VOQ index is
``vc * NUM_TC + class``.

Queue manager
~~~~~~~~~~~~~

The store holds 256 entries of 160 bits in six ``fakeregfile_128x64``
macros, three wide (192 bits, the top 32 unused) and two deep. Entry bit 7
selects the row and bits 6:0 address the word. Each VOQ is a linked list: a
head, a tail and a count (0 to 256) per VOQ, and a next pointer per entry,
all in flops. Free entries sit in a 256-deep FIFO of entry numbers, which
holds every entry in ascending order after reset.

At an enqueue edge the entry at the head of the free list is written with the
dispatch word and appended to its VOQ. The descriptor is written to the store
exactly once, with its route.

The dispatcher's pick edge (edge 8) updates the eligibility flags at once, and
the list itself takes the pick one edge later, at the pop edge (edge 9). At the
pop edge the head entry of the picked VOQ leaves its list, the store is read at
that entry, and the entry is pushed onto the free list. When the VOQ holds one
entry and an enqueue to the same VOQ happens at the pop edge, the new entry
becomes the head directly, because its link is being written at that edge (the
bypass). A VOQ that was empty before an enqueue edge can be picked at the next
edge. ``vc_depth`` falls at the pop edge.

Each VOQ keeps its second entry in a register, so that a pop takes the new
head without reading the next pointers. After each pop a chase register holds
the new head, and at the next edge that entry's next pointer (one shared
256-way read from registered indices) refreshes the second entry. A pop of the
same VOQ at that edge takes its head from the chase read instead. An enqueue
that leaves the VOQ with exactly two entries writes the second entry, and takes
priority over a refresh at the same edge.

The free list hands an entry out at the edge after its push at the earliest,
and the reservation rule keeps it longer, so the store is never read and
written at one address at one edge. After reset the entries are handed out
from a counter, 0 to 255, before the FIFO is used. The order is the same as a
FIFO that starts full in ascending order, and the FIFO words need no reset.

These rules were model-checked before the RTL was written, see `Model
checking`_.

Dispatcher
~~~~~~~~~~

A VC is eligible when its credit counter is above zero and at least one of its
VOQs is not empty. At each edge the dispatcher picks one VOQ:

#. The VC is the first eligible VC after the last served VC, in cyclic order.
#. Within that VC the class is the first non-empty class after that VC's own
   last served class, in cyclic order.
#. The VC pointer moves to the served VC, and only the served VC's class
   pointer moves. The pointers reset so that VC 0 and class 0 come first.

A flat 64-way round-robin is not used: picks on other VCs would move its
pointer past the classes of a VC whose credit returns one at a time, and those
classes would starve (review R2). With the two-level scheme every backlogged
class of a VC is served within ``NUM_TC`` picks of that VC, and an eligible VC
within 8 picks of the dispatcher, so a backlogged class of a VC that stays
eligible waits at most ``8 * NUM_TC`` picks (32 at 4 classes, 64 at 8).

The pick, the credit decrement and the eligibility update close in one cycle.
Eligibility is kept in flops together with next-cycle flags (count above one,
credit above one), so the loop holds no arithmetic. Each pick decrements the
VC's credit counter by one.

Credits
~~~~~~~

``crd_return[v]`` high at an edge returns one credit for VC ``v``. The bits
are registered at the east edge and added to the counters one edge later, so a
credit returned at edge ``E`` can be used by a pick at edge ``E+2``. Each
counter resets to the VC's ``LINK_BUFFERS`` count, so no credit needs to cross
the port at reset. A counter never exceeds that count: a return that would
take it above is dropped and sets the VC's sticky bit in ``STATUS``. The link
layer is reset by ``core_rst_n`` together with this block and returns no
credit while in reset.

Feedback
~~~~~~~~

An acknowledgment is registered at the edge where ``ack_valid`` is high and
``CTRL.FEEDBACK_EN`` is set. It enters the FIFO of its group's bank, five
entries deep, at the edge after the one that registers it, and can issue from
the edge after that. The acknowledgment stream has no ready, so an
acknowledgment is dropped and counted in ``CNT_ACK_DROP_FULL`` when its FIFO
is full, and in ``CNT_ACK_DROP_AGE`` when it has not been issued within
``FOLD.MAX_AGE + 1`` cycles of entering the FIFO. Fullness is judged after the
same edge's issue and age drop, so a slot freed at that edge can be reused.
Only the oldest entry is aged, so when software lowers ``MAX_AGE`` the entries
past their window are dropped one per cycle per bank, and no entry of the bank
issues until they are gone.

Each bank issues at most one fold per cycle. The fold reads the group's
estimate word and writes back, for each slot ``i`` whose mask bit is set:

.. code-block:: text

   s      = {sample(i), 4'b0000}                  8 bits
   e_new  = e - (e >> SHIFT) + (s >> SHIFT)       SHIFT = FOLD.SHIFT, 0 to 7

The result never exceeds 255, so no saturation is needed. Slots with a clear
mask bit keep their estimate.

The read comes from one of two places. When the lookup reads the bank in a
cycle, any pending acknowledgment of the same group, the oldest such one,
uses that read. Otherwise, when the lookup leaves the bank idle, the oldest
pending acknowledgment issues a read of its own. Neither happens while the
oldest entry is past its window. Estimate words in flight are forwarded to a later fold, a
lookup and a software read of the same group, so every fold sees every
earlier fold of its group (review R3). Folds of one group are applied in
arrival order. A lookup sees exactly the folds issued at edges
before its read. A software estimate read that shares its read with the oldest
pending fold of its group returns the word from before that fold.
``CNT_ACK_FOLDED`` counts folds.

Each bank has one read a cycle, which lookups and folds share. With traffic
to one group, every lookup read serves a fold of that group, so
acknowledgments at one a cycle are folded without drops (review R1). With
descriptors to random groups of both banks at one a cycle and an
acknowledgment for every packet, each bank sees a lookup in half the cycles
and half the acknowledgments, so lookups and folds together ask for one read a
cycle of each bank, its whole capacity. The FIFO only smooths the
fluctuation, and the share folded grows with its depth.

.. list-table::
   :header-rows: 1

   * - Traffic, one acknowledgment per packet
     - Folded, FIFO five deep
     - Folded, eight deep
   * - Random over 64 groups of both banks (``test=workload``)
     - 94.8%
     - 98.3%
   * - Confined to 32 groups of one bank (``test=feedback``)
     - 15.4%
     - 23.2%

The figures come from ``FIGURE ack_fold_pct`` and ``ack_fold_pct_one_bank``
of the two runs (seed 1, ``FOLD.MAX_AGE`` 16); the eight-deep column comes
from a build of the same testbench with the depth changed. Five entries is
the depth that keeps utilization at the frozen outline within a point of 52%
(52.8% on the floorplan); eight would give about 53.8%. With traffic confined to one bank, the read
port is taken by a lookup every cycle, and an acknowledgment folds only on a
lookup of its own group, about one in six with five pending entries over 32
groups. The drops are counted in ``CNT_ACK_DROP_FULL`` and
``CNT_ACK_DROP_AGE`` and listed as a known limitation in :doc:`design_review`.

Software estimate writes go through the fold pipeline as whole-word
replacements. Each takes the bank's slot in the fold stage, so it never meets
a fold write on the write port, and later folds and lookups see it by
forwarding (review case S2).

Software access
~~~~~~~~~~~~~~~

Software reads and writes route sets and estimate words through windows. It
fills ``ROUTE_DATA0`` to ``ROUTE_DATA7`` (or ``EST_DATA_LO`` and
``EST_DATA_HI``) and writes the command register with the group and the
operation. The core performs the access in the next lookup cycle, stalling the
ingress for that cycle. A read loads the window. An estimate command uses the
low 64 bits of the window, ``EST_DATA_LO`` and ``EST_DATA_HI``, and ignores the
route window. The AHB transfer that writes
a command register completes only after the access has been performed, so a
descriptor accepted after that transfer completes sees the new contents.

Control and status
~~~~~~~~~~~~~~~~~~

The register map is in :doc:`interface`. Counters are 32 bits wide, wrap at
their maximum and are cleared by the core reset.

Clocking and reset
------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (SDC)
     - Logic
   * - ``core_clk``
     - 850 MHz
     - 1176 ps
     - All but the AHB slave
   * - ``fab_clk``
     - 400 MHz
     - 2500 ps
     - ``voq_ahb`` and its half of the bridge

The clocks are asynchronous. The AHB bridge is the only crossing between them.

Resets
~~~~~~

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each is synchronized into its own domain by two flops and used as a
synchronous reset, because ASAP7's scan flops have no asynchronous reset. With
``test_mode`` high the pin bypasses the synchronizer, so a tester controls the
reset directly. Only control state is reset. SRAM contents are never reset, and
payload registers hold whatever they last loaded. A domain is *in reset* while
its synchronized reset is asserted.

Clock gates force their clock on while their domain's synchronized reset is
asserted, so every gated flop that is reset sees a clock edge during reset
(review R6). Payload registers of the bridge sit behind no reset-forced gate,
and load only outside reset (review case S1).

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time, with both clocks running
     - What it must cover
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (37.6 ns)
     - Its synchronizer (2 cycles), the clock-gate latches (1 cycle), the pipeline, and the fabric side seeing the core in reset (3 ``fab_clk`` cycles, 7.5 ns)
   * - ``fab_rst_n``
     - 16 ``fab_clk`` cycles (40 ns)
     - Its synchronizer (2 cycles), the clock-gate latches, and the core side seeing the request fall (3 ``core_clk`` cycles)

Core reset alone
   The pipeline, the VOQs, the free list, the reservations, the credit
   counters (to ``LINK_BUFFERS``), the registers and the counters return to
   their reset values. Descriptors held in the block are lost and never sent.
   ``desc_ready`` and ``disp_valid`` are low, acknowledgments and credit
   returns are ignored, and an AHB access ends with an ERROR response. An
   access that the core was performing when the reset came ends with ERROR or
   OKAY. One that ends OKAY was performed, and one that ends ERROR was
   performed once or not at all. After the reset no access is repeated or
   invented.

Fabric reset alone
   The AHB slave and the fabric half of the bridge return to idle. The core
   keeps running, and the registers keep their values. An address phase
   taken while the fabric side is in reset gets one wait state and then the
   two-cycle ERROR response, and changes nothing (review case S4). An access under way when the reset
   takes effect ends OKAY (a read with the previous ``hrdata``) unless its
   ERROR response had begun, which then ends with its second cycle. It is
   performed once if it had reached the core, otherwise not at all. An address phase at
   the first or second fabric edge after ``fab_rst_n`` falls is such an
   access.

Both together
   Both of the above. After both resets end, an access in the first cycle is
   served normally.

The bridge
~~~~~~~~~~

The bridge is a four-phase request and acknowledge handshake. The fabric side
loads the address, write flag and write data into payload registers and then
raises the request. The core side synchronizes the request (two flops),
performs the register access once, and at that edge loads the read data and
error flag into its payload registers and raises the acknowledgment. For a
route-set or estimate command the acknowledgment rises once the lookup has
performed the command. The fabric side synchronizes the acknowledgment, takes
the read data and lowers the request, and the core lowers the acknowledgment
when it sees the request low. Payloads are stable for the whole time the
other side can sample them.

The core's reset state is synchronized into the fabric domain. While it is
set, a new access ends with ERROR and an access waiting for its acknowledgment
is ended with ERROR. After a core reset the core side ignores the request until
it has seen it low, so a request left high across the reset is never
performed. The fabric side starts a request only when its synchronized
acknowledgment is low, one fabric cycle after it has loaded the payload.

If the acknowledgment and the core's reset state are seen at the same fabric
edge, the acknowledgment wins and the access ends OKAY. An access in the first
cycles after a core reset can still end with ERROR until the fabric side's
synchronizer sees the reset end. At 850 and 400 MHz a register access takes
about six wait states.

The fabric reset reaches the slave through a two-flop synchronizer, so the
fabric side is in reset for an address phase taken from the third fabric edge
after ``fab_rst_n`` falls through the second fabric edge after it rises. A
master that leaves reset with the pin can start an access in that tail. Every
address phase taken in reset, with the pin low or in the tail, gets one wait
state and then the two-cycle ERROR response. Two flops that no reset clears,
because they must record the bus in reset, carry that response: ``held``
records the phase for one cycle and the response starts from it, and
``held_error`` records the response's first cycle, so that the second cycle
follows. ``held`` is set only by a phase taken at the edge before, and
``held_error`` only by ``held``, so a random power-up state of ``held`` is
gone at the first edge, while ``held_error`` can carry one to the second. An
ERROR response whose first cycle had begun when the reset takes effect (the
slave's state ERROR, with ``hresp`` high and ``hreadyout`` low) gets its
second cycle in reset, and the bus is idle after it. A random power-up state
that looks the same gives one stray ERROR cycle, which ends by the fourth
fabric edge after the pin falls. With no access, ``hreadyout`` is high and ``hresp`` low from
the fourth fabric edge with ``fab_rst_n`` low, from any power-up state, even
when ``hready`` is tied straight to ``hreadyout``, as on a bus with this
slave alone.

Scan and clock gating
---------------------

Every flop is a scan flop (``SDFHx*``, whose QN-only output inverts the
chain). The flow swaps them at the floorplan and stitches them with its own
odb scripts: 15 chains on ``core_clk`` and one on ``fab_clk``, none longer
than 800 flops, none ending on a synchronizer's first stage. Chains do not
mix clocks, so no lockup latch is needed. The RTL declares ``scan_in[15:0]``
and ``scan_out[15:0]``, with the outputs tied low until the flow stitches
them.

The chains are first stitched by location after global placement, so that
the scan ports can be placed at their ends. Once the clock tree is built,
each clock domain is stitched again: the flops of one leaf net (one clock
gate, or one leaf buffer of the ungated flops) are consecutive, so only one
hop per leaf net crosses between branches of the tree and needs hold
buffers. Each chain keeps its ports, and the order of the flops in a chain is
only known from the routed netlist.

Clock gates are ``ICGx*_ASAP7_75t_L`` cells behind the wrapper
``voq_clock_gate``, with ``scan_en`` on the test enable. In ``func``
``scan_en`` and ``test_mode`` are 0 by case analysis. In ``shift``
``scan_en`` is 1 and both clocks run at 100 MHz.

Before the clock tree, the flow copies each clock gate once for each cluster
of up to 12 of its flops, and again wherever a cluster's flops spread over
more than 40 um (width plus height). Each gate and copy stands at the centre
of its flops and is sized to drive them directly (``ICGx2`` up to 3 flops,
``ICGx3`` up to 6, ``ICGx4`` up to 9, ``ICGx5`` up to 12, ``ICGx6p67DC``
above). The copies share the gate's clock, enable and test enable. The tree
is built to the gates and the ungated flops, so every register is one gate
or one leaf buffer below the tree. The tree builder adds no dummy loads: each
was one more pin on a trunk net, which the router reached through M2 to M4. Without this, the largest gates (up to
673 flops) needed three levels of buffers below them and the tree builder
delayed every other branch to match.

After the tree, every trunk net that drives leaf buffers and reaches farther
than 30 um from its driver is cut into clusters with a copy of the driver
each, and each ``core_clk`` gate whose output arrival at SS lies more than
8 ps from the median of all gates is sized again against the tree
(``ICGx2`` to ``ICGx6p67DC``). The SRAM clock pins are then hung on leaf
buffers of their own and placed about 30 ps ahead of the register mean, with
a ``BUFx2`` in series where the nearest tree nets are all too early. The
reasons and figures are in ``runs/third_route.rst`` and ``runs/fourth_route.rst``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Route sets
     - ``fakeram_256x128``
     - 2
     - One address, 256 bits, single port
   * - Estimates
     - ``fakeregfile_128x64``
     - 2
     - One bank each, 1R1W
   * - Store
     - ``fakeregfile_128x64``
     - 6
     - Three wide, two deep, 1R1W

Each macro sits behind a wrapper. Simulation uses the project's own models
(``sim/``) with the LEF's pin names, writes that replace the word, and an
unknown result for a read and a write of one address at one edge. The kit's
Verilog views OR a write into the word and give the register file single-port
pins, so they are not used (review R4). The design never reads a word at the
edge that writes it.

The Liberty views of both macros exist at the typical corner only, so every
timing figure on a macro pin is an estimate.

Model checking
--------------

Two Murphi models in ``model/`` are run by ``make model`` (outside CI). The
first is the VOQ store with the enqueue and pick pipeline, cycle by cycle. The
second is the link-credit exchange across resets. Their sizes, results and what
they leave out are recorded in `Model results`_.

Model results
~~~~~~~~~~~~~

You run both models with ``make model``. Each model is checked at its smallest
size and at a wider one, and then once for every fault switch, which must give
its counterexample. The verifiers are compiled with ``cc -O2 -mcx16`` and run
on four threads. A run that takes longer than five minutes fails.

The store model follows `Queue manager`_ edge by edge with two VOQs and three
entries. That is the smallest store in which an enqueue, a pick, a free-list
return and an entry reuse meet at one edge. At every edge the model may accept
a descriptor and move the oldest accepted descriptor to the enqueue stage, as
an enqueue to either VOQ or a drop. It may also pick any non-empty VOQ. Each
stored word carries one of two tags, and a reference queue per VOQ gives the
word that each dispatch must carry. The model checks that every entry belongs
to exactly one VOQ list, the free list or the read stage, that every list holds
its words in order with no successor after its tail, that the reservation count
equals the descriptors held, that the eligibility flags match the counts, that
every dispatched word is the one written for its descriptor, that no entry is
read and written at one edge, and that everything can drain from every
reachable state.

The credit model follows `Credits`_ with two VCs of two link buffers each. It
keeps the packets between the pick and the link, the credit pulses, the east
edge register, and a core reset of one or more edges at any edge, with at most
three reset edges in one run. It checks that credit is conserved at every edge,
in reset too, that the eligibility flags match the counters, that no pick is
made at zero credit, that no packet reaches a full link buffer or a link in
reset, that ``STATUS.CREDIT_ERR`` stays clear, and that every VC can get all
its credit back.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Store
     - 2 VOQs, 3 entries, 2 tags
     - 2,232
     - below 1 s
     - pass
   * - Store
     - 3 VOQs, 4 entries, 3 tags
     - 249,240
     - 48 s
     - pass
   * - Store with the second-entry register
     - 2 VOQs, 3 entries, 2 tags
     - 3,588
     - below 1 s
     - pass
   * - Store with the second-entry register
     - 3 VOQs, 4 entries, 3 tags
     - 628,032
     - 123 s
     - pass
   * - Credit
     - 2 VCs, 2 buffers, 3 reset edges
     - 1,696
     - below 1 s
     - pass
   * - Credit, link out of reset 1 or 2 edges early
     - as above
     - 1,699 and 1,702
     - below 1 s
     - pass
   * - Credit, link out of reset 3 edges late
     - as above
     - 1,735
     - below 1 s
     - pass
   * - Credit
     - 2 VCs, 3 buffers, 4 reset edges
     - 8,040
     - 1 s
     - pass

The models leave out the following. Credit and the round-robin order are free
in the store model, so any non-empty VOQ or none can be picked at every edge.
The ingress pipeline is a count whose oldest descriptor reaches the enqueue
stage at any later edge, which covers the selector latency and lookup stalls.
Route selection is reduced to a VOQ or a drop. The store model has no reset,
no software access and none of the clock gating. Its free list is an ordered
queue rather than the pointer ring of the RTL. The credit model's dispatcher
always has a backlog, even at the first edge after reset. The link frees at
most one buffer a VC at each edge. The model has two VCs rather than eight and
two or three buffers rather than ``LINK_BUFFERS``.

What the models decided:

- Acceptance is governed by reservations, and a reservation is released no
  earlier than its entry's return to the free list. That alone keeps a store
  read and a write of one entry apart, because a freed entry is written at
  least one acceptance-to-enqueue latency after its read.
- An enqueue chooses between setting the head and writing the tail's next
  pointer from the count after the same edge's pick. Without that the new head
  comes from a next pointer that is not yet written.
- A drop releases its reservation and takes no free entry.
- At an edge with a pick and an enqueue on one VOQ, or a pick and a credit
  return on one VC, the eligibility flags keep their values. A return dropped
  for saturation leaves them unchanged.
- Credit is conserved at every edge, in reset too: the counter, the pulse on
  the port, the east-edge register, the packets between pick and link and the
  occupied link buffers add up to ``LINK_BUFFERS``. "Returns no credit in
  reset" also covers buffers that the link's reset flushes and credits owed
  from before it.
- With counters reset to ``LINK_BUFFERS`` the link may leave reset up to two
  edges before the block. It must not leave reset later than the block. The
  rejected scheme with counters reset to zero loses credits and hangs a VC
  when the link leaves reset two edges early.

Size
----

The first full synthesis, at ``NUM_TC`` = 8, gave 51,005 cells and the placed
block 56,651 instances (56,641 standard cells, taps included, and the ten
macros). That is before the clock tree and hold repair, which add several
thousand more. The queue manager is most of the difference between the
settings. At ``NUM_TC`` = 4 the queue synthesizes to 18,776 cells in place of
25,356, which brings the block to about 50,000 placed instances, the planned
size. ``NUM_TC`` is therefore 4. The rate does not depend on it, and the
fairness bound of the two-level round-robin shrinks with it.

The final database of release 1.0, the clean ``make signoff`` of commit
``0cb5361`` (``runs/release_1_0.rst``, ``make instance-count``), holds 53,543
placed instances against the planned 50,000, 7% over. Filler cells are not
counted.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
   * - Logic, flops and clock gates
     - 43,376
   * - Well taps and end caps
     - 4,889
   * - Port and repair buffers
     - 2,804
   * - Hold buffers
     - 1,439
   * - Tie cells
     - 593
   * - Clock tree buffers
     - 432
   * - Macros
     - 10
   * - Total
     - 53,543

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells (synthesis alone, SS LVT)
   * - ``voq_queue``, ``NUM_TC`` = 8
     - 6,321
     - 25,356
   * - ``voq_queue``, ``NUM_TC`` = 4
     - 5,264
     - 18,776
   * - ``voq_select``
     - 1,515
     - 6,230
   * - ``voq_feedback``
     - 763
     - 4,253
   * - ``voq_csr``
     - 642
     - 2,798
   * - ``voq_dispatch``
     - 383
     - 1,554
   * - ``voq_lookup``
     - 838
     - 1,336
   * - ``voq_ingress``
     - 398
     - 1,025
   * - ``voq_ahb``
     - 90
     - 133

The unit figures come from Yosys and ABC on each unit alone. The block figures
come from the flow's synthesis and placement of the commit that followed them
(``runs/``).

The eight-class derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``NUM_TC`` = 8 the flow's synthesis gives 53,911 cells and the ten
macros, 8,257 more than at 4, of which 7,357 are the queue manager's and 661
the dispatcher's. It holds 11,073 flops and 629 clock gates, so the 16 scan
chains hold up to 733 flops. The placed block holds 59,478 instances before
the clock tree and hold repair (``runs/tc8_trial.rst``). Its first routed
database (``runs/tc8_route.rst``, ``make instance-count``) holds 62,909
placed instances against the estimated 62,000. Filler cells are not counted.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
   * - Logic, flops and clock gates
     - 51,109
   * - Well taps and end caps
     - 5,182
   * - Port and repair buffers
     - 3,393
   * - Hold buffers
     - 2,109
   * - Tie cells
     - 592
   * - Clock tree buffers
     - 514
   * - Macros
     - 10
   * - Total
     - 62,909

Floorplan
---------

The outline is a rectangle of 3:2, wider than tall, so that data flows west to
east. Its size comes from 52% utilization, defined as the standard-cell area
of the scan-inserted netlist plus the macro area, over the core area. Taps,
fill and padding are not counted. The plan's first estimate was 11,000 scan
flops (about 4,000 um2), 38,000 other cells (about 3,400 um2) and 5,056 um2 of
macros, which gives a core of about 190 by 127 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge, middle
     - Descriptor pins and ``voq_ingress``
   * - West third
     - The two route-set macros side by side, pins facing each other across a shared channel that holds the lookup's output registers, and the two estimate macros above them near the north edge
   * - Centre
     - ``voq_select``, then ``voq_queue``
   * - East third
     - The six store macros in two rows of three, pins facing east, then ``voq_dispatch``, the credit registers and the output register
   * - North edge
     - Acknowledgment pins and ``voq_feedback``
   * - South edge
     - AHB, clock, reset and scan pins, ``voq_ahb`` and ``voq_csr``

Macros sit flush with the core edge or at least 14 um from it, so that no
short row loses its taps, and are placed in R0 or MY only.

Before routing, every signal pin shape lies inside the die and is centred on
a track of its layer across the layer's direction. The detailed router
reaches a pin only along a track through its centre; ``core_clk``, placed on
a multiple of the M5 pitch and so 12 nm off the M5 tracks, was left open in
the third routed run (``runs/third_route.rst``).

The outline is the die. Its size is computed by ``flow/hooks/outline.tcl`` from
the synthesized netlist, with every flop counted at the area of its scan flop,
and rounded up to whole rows and M4 tracks. For the netlist of the RTL
proposed for freeze (``NUM_TC`` = 4, second routed run in ``runs/``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis, scan flops counted
     - 45,589 cells, 6,918.5 um2
   * - Macros
     - 10, 5,056.1 um2
   * - Core area at 52%
     - (6,918.5 + 5,056.1) / 0.52, about 23,030 um2
   * - Die, 3:2
     - 190.35 by 126.90 um, 24,155 um2
   * - Core
     - 186.03 by 122.58 um, 2.16 um inside the die (whole rows and M4 tracks)
   * - Utilization measured on the floorplan
     - 52.5%

These figures rest on the netlist before the clock tree and repair. The
netlist before the last RTL change (45,903 cells, 6,980 um2) gave the same
die. The outline is fixed, and typed into ``flow/config.mk``, at RTL freeze.

The derivative ``hwamei_voq_tc8`` has an outline of its own, from the same
script on its first netlist: 8,042.2 um2 of cells counted as scan flops and
5,056.1 um2 of macros give 247 row pairs, a die of 200.07 by 133.38 um
(26,685 um2) and a core of 195.75 by 129.06 um at 51.85% (246 pairs give
52.28%). The floorplan check reads 51.95%. The script now searches up from
one row pair and keeps the height nearest 52%. Its first version searched a
window of ten heights from a guess made without the core margins, and
returned 52.51% for release 1.0's netlist, where one pair more gives 52.06%.
The released levels keep their typed outline. The derivative's regions are
those of the table above, and its 9.7 um of added width goes to the centre,
where the queue's added VOQ state is placed between the select and the store.

In ``shift`` the resets bypass their synchronizers (``test_mode`` is 1 by case
analysis). Scan chains are cut into equal-count vertical stripes, run up the
west half and down the east half, and start and end at the south edge. After
the clock tree the stripes are cut again from whole leaf nets. Chain 15
holds the 90 flops of ``fab_clk``.

Product rules
-------------

Padding
   Every flop, clock gate and cell with five or more signal pins gets one site
   of padding on each side. The master list is derived from the installed
   Liberty by a script and applied before every legalization.
Clock layers
   The nets of each clock from the root to the last buffer above the leaf
   clusters are routed on M5 and M6 only, apart from the via stacks to pins.
   Leaf nets are free.
M7 reservation
   Every third M7 track, counted from the layer's track origin across the
   outline, carries no shape of the block. Routing blockages keep the router
   off them, and power via stacks through M7 are placed on the other tracks.
   The LEF abstract keeps those tracks free too (review case S5).

A script audits the routed database and reports the violations of each rule,
zero being required, and the clock wire length by layer. It takes a wire of
a trunk net off M5 and M6 as part of a via stack when the wire is at most
0.5 um long and lies within 0.5 um of a pin of its net.

The trunk is routed before the other nets, in a session of its own between
the global and detailed routing stages (``flow/trunk.tcl`` and
``flow/hooks/trunk_route.tcl``). Every other signal net is left out
of that pass, and M2 to M4 are blocked except for a window at each trunk
pin and strips on M2 and M3 along the clock gates' M2 pin shapes. A window
is a square of 0.48 um (up to 0.53 um high where the pin has M2 shapes) that
holds the pin with a margin of one M2 pitch, or a part of its M2 shapes,
moved sideways by whole M5 pitches to where most M5 tracks are clear of the
power straps and of the window's sides. M7 is blocked for the pass. The
detailed router routes the trunk alone, iterations 0 to 4. A trunk net that
a marker still names loses its wire and is routed with the other nets, and
the audit counts what that costs. The other trunk nets are held as special
wires in the database that the pass writes. Held that way through the main
routing, they made the router crash as it wrote the access points back, so
detailed routing gives them their routed wires back as regular wires before
it starts, with the global routing guides read again; the router may still
rip a trunk net up to mend a marker, and the audit shows what it kept. The
ECO leaves the trunk's
wires regular, with its cells and nets ``dont_touch``. The clock gates, whose clock
pins end the trunk, are therefore sized for their flops' clock slew after
global routing (64 ps at SS on the global-routing parasitics), and the ECO
only lists gates over its 70 ps limit. Before this pass the router reached
the trunk's pins through M2 to M4 and left 859 trunk shapes off M5 and M6
(``runs/fourth_route.rst``).

What the pass leaves, the nets that it could not finish and the trunk nets
that the main routing and the ECO rip up, the trunk repair mends on the
routed block after the ECO (``flow/trunk_repair.tcl`` and
``flow/hooks/trunk_repair.tcl``), in rounds of two sessions each. The first
session finds the trunk nets with shapes off M5 and M6 by the audit's terms,
holds every other signal net as special wires, blocks M2 to M4 except for a
window of 0.53 um at each of their pins and M7, and routes them alone. A
window holds the pin's access point, where the router drops its via, and is
moved to where most M5 tracks are clear of the power straps and of the held
nets' M5 shapes. A net keeps its new wire only when no marker names it
beside another net or an instance (a marker against the repair's own
blockages alone does not stand once they are gone) and the new wire has
fewer shapes off M5 and M6 than the old one; otherwise it gets its old wire
back. From the second round on, the signal nets that the last round's
markers named beside a trunk net lose their wires first, and the second
session routes them again, with everything else held and no blockages
(``flow/trunk_reroute.tcl``). The rounds end when no trunk shape is off M5
and M6, or when a round mends none and frees none. The held nets are special
wires of shape type ``STRIPE``, which the router reads as the exact boxes.
Last, in up to three rounds, the router's check runs over the whole block
with every net regular (``flow/trunk_check.tcl``), and the signal nets that
its markers name beside a trunk net are routed again the same way, each with
the marker's box, widened by 0.048 um, blocked on the marker's layer. The
router, routing beside held wires, has missed corner-spacing and end-of-line
errors that its check and sign-off find; in the seventh run four such errors
remained at one place (``runs/seventh_route.rst``), and in the eighth run
the second check round found none beside the trunk and sign-off passed
(``runs/eighth_route.rst``). Errors between a rerouted signal net and
another held signal net are left to sign-off's routing check.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock setup uncertainty
     - 35 ps
   * - Fabric clock setup uncertainty
     - 75 ps
   * - Hold uncertainty
     - 8 ps
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the typical-only macro views
   * - Descriptor input and output, credit input, feedback input
     - 500, 500, 530 and 420 ps of the 1176 ps period
   * - Dispatch output
     - 590 ps
   * - AHB inputs and outputs
     - 1100 ps of the 2500 ps period
   * - Scan ports, and every port in ``shift``
     - 40% of the period
   * - Core clock insertion delay
     - 350 ps at most, every corner
   * - Core clock skew
     - 80 ps at most, over every sink including the macros

Port budgets count from the mean clock arrival at the registers. An input with
500 ps outside leaves 676 ps, less 35 ps of uncertainty and the flop's setup,
for the path to its port register, so every port is registered next to its pin
with no logic before the flop. Outputs are driven straight from flops.

The SRAM clock pins are sinks of the tree on leaf buffers of their own, about
30 ps ahead of the register leaves (review R9). That gives the macros' 50 ps
input hold most of its margin at FF and moves the cost to setup into the
macros, which has more than 600 ps to spare.

LVT is the primary flavour, for flops and clock buffers. SLVT is used only where
repair needs it and stays at most 28% of the standard cells. RVT may be used
for leakage recovery.
