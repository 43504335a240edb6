Design review
=============

The plan was reviewed before design work against the requirements. Each row
below gives a failing case that the review showed, its severity, the fix now
in :doc:`spec`, and the testbench run or flow run that covers it. Rows R1 to R9
come from the first review of the plan, rows S1 to S5 from a second one, and
rows M1 onwards from the Murphi models. Testbench runs are named by their
plusargs (``test=feedback``) and are defined in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Descriptors to one group, or to groups of one bank, keep the lookup on one estimate bank every cycle. Acknowledgments never get a read, a single FIFO fills and every acknowledgment is dropped, those of the other bank too.
     - High
     - One FIFO per bank. A fold uses the lookup's own read when the groups match. A wait limit with a counted drop.
     - ``test=feedback``: all traffic to one group with an acknowledgment every cycle, no drops, estimates read back against the model
   * - R2
     - A flat 64-way round-robin over credit-gated VOQs passes the classes of a VC whose credit returns one at a time. VOQ 0 takes every credit of VC 0 and VOQs 1 to 7 never go.
     - High
     - Two-level round-robin, with a class pointer per VC that moves only when the VC is served.
     - ``test=fairness``: every backlogged class served within ``8 * NUM_TC`` picks of its VC
   * - R3
     - Acknowledgments of one group on consecutive cycles. The second reads the word before the first has written it and overwrites its fold. A lookup of that group reads an old word.
     - Medium
     - Words in flight are forwarded to later folds and to the lookup of the same group.
     - ``test=feedback``: back-to-back acknowledgments of one group with lookups of it
   * - R4
     - The kit's simulation views OR a write into the word, and the register file's view has single-port pins. A reused store entry reads back the OR of two descriptors.
     - Medium
     - Own models with the LEF's pin names, replacing writes and an unknown read for a read and a write of one address at one edge.
     - ``test=reuse``: every store entry reused with new data, route sets rewritten; on RTL and netlists by gatesim
   * - R5
     - Credit counters that reset to zero learn the link's buffers only from pulses. Credits returned around reset are lost, a VC is left with none and the store fills.
     - High
     - Counters reset to ``LINK_BUFFERS``. The link layer shares ``core_rst_n`` and returns no credit in reset. Counters saturate with a sticky error.
     - ``test=reset_core``: reset in mid-traffic, credits read back, traffic resumes on every VC; model ``link_credit``
   * - R6
     - A clock gate enabled only by its VOQ's enqueue or dequeue stays closed through a synchronous reset. The VOQ keeps a stale count and list while the free list is reset.
     - High
     - The clock-gate wrapper ORs the synchronized reset into the enable. The reset lengths include the gate's latch.
     - ``test=reset_both``: reset at minimum length from an idle block with every gate closed, then traffic against the model
   * - R7
     - A group with no valid route is still enqueued on slot 0, and the bias compare can let an invalid minimal route win.
     - High
     - The selector excludes invalid routes and drops, counts and releases a descriptor with no valid route. The ingress enable resets to off.
     - ``test=select``: a group with no valid route and a group with only non-minimal routes valid
   * - R8
     - ``desc_ready`` cleared at the same edge as the ingress register stays high for a cycle or two after reset is asserted, and a descriptor taken then is lost.
     - Medium
     - ``desc_ready`` is low whenever the synchronized core reset is asserted.
     - ``test=reset_core``: reset asserted with ``desc_valid`` held high, and an access in the first cycle after reset
   * - R9
     - Macro inputs need about 67 ps of hold at FF. SRAM clocks hung on the register tree afterwards arrive late and about 2,000 to 4,000 hold buffers follow.
     - Medium
     - SRAM clock pins are tree sinks on leaf buffers of their own, about 30 ps ahead of the register leaves. Hold buffers are planned into the pin channels.
     - Clock-tree run record in ``runs/``: hold at FF on the macro inputs and the hold-buffer count
   * - S1
     - A reset-forced clock gate reloads the bridge payload from the bus while the other domain samples it, so a wrong address or data reaches a live register.
     - High
     - Bridge payload registers sit behind no reset-forced gate and load only outside reset.
     - ``test=reset_fab`` and ``test=reset_core``: resets in each cycle of a bridge transfer, registers read back
   * - S2
     - A software estimate write and a fold write-back need the one write port at one edge, or the fold overwrites the software word with a value from the old word.
     - Medium
     - Software estimate writes go through the fold pipeline as whole-word replacements.
     - ``test=feedback``: software estimate write during folds
   * - S3
     - Traffic to all even groups keeps the lookup on bank 0 when the bank is group bit 0, and nearly all acknowledgments are dropped.
     - Medium
     - The bank is the parity of the group, and any pending acknowledgment of the lookup's group uses its read. Traffic confined to the groups of one bank still starves that bank's other acknowledgments, which are counted as drops; this is listed as a limitation.
     - ``test=feedback``: traffic to all even groups with acknowledgments
   * - S4
     - An AHB access that starts while the synchronized fabric reset is still asserted is not recorded and is answered OKAY.
     - Medium
     - Every address phase taken while the fabric side is in reset, from the third fabric edge after ``fab_rst_n`` falls through the second after it rises, gets one wait state and then the two-cycle ERROR response, and changes nothing.
     - ``test=reset_fab``: an access with ``fab_rst_n`` low and one in the first fabric cycle after the pin rises, both ERROR, registers read back
   * - S5
     - The stock abstract writes one M7 obstruction over the whole outline, so the chip cannot use the reserved M7 tracks.
     - Medium
     - The abstract's M7 obstructions are written from the real shapes, and the audit checks the delivered LEF too.
     - ``make views`` runs the audit on the delivered LEF: its M7 shapes leave every reserved track free (second routed run)
   * - M1
     - Store model: an enqueue to a VOQ at the edge its only entry is popped takes the new head from a next pointer that is not yet written.
     - High
     - The enqueue decides between head and link from the count after the same edge's pop (the bypass).
     - ``make model`` (fault switch ``NO_BYPASS``); ``test=workload`` and ``test=fairness`` hit the bypass
   * - M2
     - Store model: an entry returned to the free list at its pick edge is written again at its own read edge when acceptance follows the free list.
     - High
     - Acceptance follows reservations, released no earlier than the entry's return.
     - ``make model`` (fault switch ``FREE_AT_PICK``); ``test=select`` accepts 256 descriptors with credit held after many drops
   * - M3
     - Store model with the second-entry register: a repeated pop of one VOQ at the edge of the chase read sends the stale second entry twice.
     - High
     - A pop of the same VOQ at that edge takes its head from the chase read.
     - ``make model`` (fault switch ``CHASE_IGNORED``); ``test=workload`` with one backlogged VOQ
   * - M4
     - Credit model: counters that reset to zero lose the credits a link announces when it leaves reset two edges early, and the VC hangs.
     - High
     - Counters reset to ``LINK_BUFFERS`` (review R5).
     - ``make model`` (``CREDIT_RESET_ZERO``); ``test=reset_core``

Findings on the signed-off design
---------------------------------

These rows come from reading the result of the eighth routed run. Each RTL
change after the freeze of commit ``35829d4`` has its reason here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``hreadyout`` can stay low through a fabric reset. The flop that records an address phase taken in reset (review S4) had no reset and held itself while ``hready`` was low, so with ``hready`` tied to ``hreadyout`` a random power-up state never cleared. AHB-Lite requires ``hreadyout`` high in reset.
     - High
     - RTL: an address phase taken in reset gets one wait state and then the two-cycle ERROR response, with the pin low and in the tail alike (S4), because no port may accept a transfer while the logic behind it is in reset. The record (``held`` in ``voq_ahb``) is set only by a phase taken at the edge before and lasts one cycle, so a random power-up state clears at the first edge. The interconnect needs nothing beyond AHB-Lite.
     - ``test=reset_fab`` on a one-slave bus from power-up: ``hreadyout`` high and ``hresp`` low from the fourth edge after the pin falls until it rises, an access in the first cycle after the rise ends ERROR and is not performed, then a write and read end OKAY. ``make reset-starts``: the same from 200 random start states, all pass; the previous RTL (``tests/cases/voq_ahb_unbounded_hold.sv``) fails 11 of 200.
   * - F2
     - The sustained workload alternated banks and acknowledged half the packets, so neither estimate bank saw two lookups in a row. Drawn at random over 64 groups, with an acknowledgment for every packet, four-deep fold FIFOs folded 93% of acknowledgments; nearly all drops were at a full FIFO.
     - Medium
     - RTL: fold FIFOs five deep, 94.8% folded. Eight deep would fold 98.3% but take utilization at the frozen outline to about 53.8% (see :doc:`spec`, Feedback). ``test=workload`` now draws groups at random, returns one acknowledgment per packet after 20 to 40 cycles and prints ``ack_fold_pct``.
     - ``test=workload`` (rates 100% and 100%, ``ack_fold_pct`` 94.8); ``test=feedback`` (``ack_fold_pct_one_bank`` 15.4, row L2)
   * - F3
     - Three mutants survived. Bits 17 and 21 of ``CNT_ACK_DROP_FULL`` and ``CNT_ACK_DROP_AGE`` were never reached. The inverted clock at the gate of next-pointer word 52 loads that word at the falling edge with the enable and free entry of the same cycle, which in zero-delay simulation come only from registers of the rising edge and so equal what the rising edge would take. The one reader that can sample the word in that cycle, the chase read of a VOQ whose single entry is being linked, is overridden by the enqueued entry, so no zero-delay simulation can observe the mutant.
     - Low
     - ``test=feedback`` ends by driving ``CNT_ACK_DROP_FULL`` to 132,213 through the ports and reading it back against the model. Bit 21 stays out of reach (row L3).
     - ``test=feedback``; a copy of ``voq_csr`` with bit 17 stuck at 0 fails it
   * - F4
     - The RTL change re-synthesizes the block. The outline hook derived the outline from the netlist and gave a 192.78 by 128.52 um die for the new one. On the new placement the trunk repair left a short between two trunk nets, which the router's check found and the check rounds skipped, it stalled at 8 trunk shapes off M5 and M6 on 4 nets, and a rerouted signal net ended in a corner-spacing error away from the trunk.
     - High
     - The frozen outline is typed into ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``). The check rounds mark both trunk nets of a marker between two of them and route them again in a repair round, and free the signal nets of markers beside rerouted nets. The repair rounds take their windows from a list, and keep a new trunk wire whose remaining markers name only held signal nets, which then route again around it; a check round marks only the trunk net of a trunk-to-trunk marker whose partner kept its old wire.
     - The clean run of ``0cb5361`` (``runs/closure_route.rst``, ``runs/release_1_0.rst``): ``make signoff`` from a fresh clone with an empty build folder, no hand work, ``SIGNOFF PASS``, 0 router violations, LVS clean, audit 0 on all three rules
   * - F5
     - An acknowledgment past its window could still be folded. After software lowers ``FOLD.MAX_AGE``, the bank's own read issued the oldest entry whatever its age, and a lookup of its group could issue any entry. Only the oldest was dropped, and only at an edge where it did not issue. With five acknowledgments waiting behind lookups of other groups and ``MAX_AGE`` lowered to 0, two were dropped and the three youngest were folded with stale samples.
     - Medium
     - RTL: while the oldest entry is past its ``FOLD.MAX_AGE + 1`` cycles (``oldest_late`` in ``voq_fold_bank``), nothing issues on either read and that entry is dropped, one per cycle per bank. Entries age in order, so no younger entry can be past its window while the oldest is not. The check adds one 8-bit compare to each bank and leaves the read-data select as it was (76 cells in ``u_feedback``).
     - ``test=feedback`` (MAX_AGE lowered under waiting acknowledgments, 24 rounds) passes on all three levels and fails with 8 errors on the RTL before the fix
   * - F6
     - An AHB write taken while ``fab_rst_n`` was low ended OKAY after two wait states and was discarded, so the master saw a lost write as completed. The record of the address phase only stretched the access, and only a record still set when the synchronized reset ended reached the ERROR path.
     - High
     - RTL: every address phase taken while the fabric side is in reset gets one wait state and then the two-cycle ERROR response (row F1). A second flop without reset, set only from the first, carries that response through its second cycle in reset.
     - ``test=reset_fab`` (in every other round a ``ROUTE_DATA`` write taken six fabric cycles into a 16-cycle fabric reset must end ERROR, and the read-back against the model finds it not performed) passes on all three levels and fails with 8 errors on the RTL before the fix; ``make reset-starts``
   * - F7
     - The product-rule audit took a clock trunk wire off M5 and M6 as part of a via stack when it was at most 0.5 um long and within 0.5 um of a pin of its net, each wire judged alone. It reported clock layers 0 while the ``core_clk`` trunk of the eighth run had 19.7, 137.2 and 63.2 um on M2, M3 and M4.
     - Medium
     - The audit excuses a trunk shape off M5 and M6 only as a landing between two vias of a stack from a pin up to M5, less than one pitch of its layer between the vias and no longer than their offset and enclosures (``flow/hooks/via_stacks.tcl``). The trunk pass and the trunk repair open only the windows of such a stack at each trunk pin.
     - The bad block's 0.3 um M3 trunk wire beside a pin fails the audit (the old rule passed it) and its stack with short landings passes (``make own-checks-selftest``); the audit on each routed level (``runs/stack_route.rst``)
   * - F8
     - Synthesis extracted the AHB slave's state register as an FSM and recoded it to one-hot, five flops for the RTL's three. The sign-off's comparison of the 850 MHz layout of ``49eeb9a`` with the RTL then failed on 81 registers of ``u_ahb`` (the state and the registers that its decode loads), while equivalence with the synthesized netlist, the gate simulation and the bench passed.
     - Medium
     - Synthesis runs without FSM extraction (``SYNTH_ARGS = -nofsm`` in ``flow/config.mk``), so every register keeps its RTL encoding and name. The synthesized netlist has 46,027 cells (sign-off's ``synth_cells``), 471 more than with extraction.
     - ``make netlist-release`` (the new reference digest); the ``rtl`` check of ``signoff run`` on both released levels' layouts of ``9208fc2`` (``runs/nofsm_route.rst``)
   * - F9
     - The scan stitch kept only a synchronizer's first stage off a chain's end. On the layout of ``49eeb9a`` the ``fab_clk`` chain ended on ``u_ahb.hrdata[10]``, whose data comes straight from a core-domain register, so the scan output carried a path from the other clock.
     - Medium
     - The stitch also keeps off a chain's end any flop whose D comes, through buffers and inverters only, from an input port or from a flop of the other clock (``flow/hooks/scan_stitch.tcl``).
     - ``make scan-sim`` on both released levels' layouts of ``9208fc2`` (``runs/nofsm_route.rst``)
   * - F10
     - The 850 MHz level placed its own pins, and on the repaired netlist 391 of its 474 pins moved from release 1.0's places, so it was no longer a drop-in.
     - Medium
     - The 850 MHz level places its pins from release 1.0's final database (``RELEASE_PINS`` in ``flow/config.mk``), as the grade does; the derivative keeps placement by edge.
     - ``make compare-abstracts`` on both released levels' layouts of ``9208fc2`` (``runs/nofsm_route.rst``)
   * - F11
     - A fabric reset that took effect in the first cycle of an ERROR response cut it: the next cycle had ``hreadyout`` high and ``hresp`` low, which a master takes as OKAY for a refused transfer (a read with the previous ``hrdata``). The reset branch of ``voq_ahb`` gave every state but the record of a phase taken in reset ``hresp`` low, on the reasoning that a random power-up state looks the same and that ``hresp`` had to be low from the first reset edge. The interface asks that only from the fourth fabric edge.
     - High
     - RTL: in reset, a slave in its first ERROR cycle (state ERROR, ``hresp`` high, ``hreadyout`` low) gives the second cycle and then goes idle. This covers the misaligned access, the refusal or cut by a core reset and the bridge's error alike. A stray ERROR cycle from a power-up state ends by the fourth edge.
     - ``test=reset_fab`` (misaligned ``WEIGHT`` writes taken at the first three fabric edges after the fall, each ERROR response through both cycles, ``WEIGHT`` unchanged) passes on all three levels and fails with 4 errors on the RTL before the fix; ``make reset-starts`` 200 of 200; every level's layout of ``e3b24d2`` (``runs/reset_error_route.rst``)
   * - F12
     - Routing moved the register mean of ``core_clk``. On the 850 MHz layout of ``e3b24d2`` it was 247.2 ps at SS, 10.6 ps before release 1.0's 257.8 ps, against 253.4 ps estimated after the tree, so the chip's neighbours, balanced to 1.0, would lose that much hold margin.
     - Medium
     - A scripted ECO stage after the router's check rounds (``flow/clock_mean.tcl``): it extracts the routed database, and where the mean misses the 10 ps bound, it swaps the tree's clock buffers a depth at a time from ``core_clk`` between LVT and RVT masters, which share footprint and pins, so no wire changes, and stops within 5 ps. On the 850 MHz level the two root buffers went to RVT (258.6 ps). The grade (-8.6 ps) and the derivative (no target) are left as they are.
     - ``make clock-report`` on the 850 MHz layout: 258.7 ps (+0.9) at SS and 155.7 ps (-2.2) at FF; it failed at -10.6 ps before the stage (``runs/reset_error_route.rst``)

Review of the 950 MHz speed grade
---------------------------------

The speed grade ``hwamei_voq_950`` is the same RTL, outline, pins and product
rules with ``core_clk`` at 1052 ps. Its plan was reviewed against the
requirements, the locked limits of both levels and the documents of release
1.0. The rows below give each finding and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.0 signed off at +41.8 ps with extracted parasitics, so every ``core_clk`` check starts near -82 ps at 1052 ps. A closure list taken from the placed database (worst -59 ps) would fall about 23 ps short at the first routed run, and need not hold the routed worst path.
     - High
     - The closure plan starts from release 1.0's routed database timed at 1052 ps with sign-off's extraction and derates. The placed figures are only a first guide.
     - ``runs/grade_950.rst`` (Start): ``signoff run --only timing`` on release 1.0's database at 1052 ps, -82.2 ps with 1,172 of 21,925 endpoints failing, and the worst paths by class from ``scripts/path_classes.tcl``
   * - G2
     - The chip balances the transmit engine and the link layer to 1.0's register mean clock arrival (257.8 ps at SS, 157.9 ps at FF) with 10 ps of input hold margin. A grade whose tree moves the mean 20 ps later at SS and 12 ps at FF still meets 350 ps of insertion delay but misses hold by 2 ps at FF on the unchanged chip.
     - High
     - The register mean of either level stays within 10 ps of 1.0's at SS and FF.
     - ``make clock-report`` holds the mean to 257.8 and 157.9 ps within 10 ps at each corner (``CLOCK_REGISTER_MEAN_PS``), for both levels; its bad case fails on a mean 43.5 ps off
   * - G3
     - A retiming for 1052 ps grows the netlist beyond the 46 um2 left at 52.8%, so the 850 MHz level fails its floorplan check and its released netlist, timing models and GDS change.
     - High
     - The grade closes on 1.0's RTL, and an RTL change is allowed only where reports show that implementation cannot close a path, behind a parameter that the 850 MHz level leaves at its 1.0 value. The grade keeps the frozen outline and reports its utilization instead of holding it to the 52% band.
     - ``make netlist-release``: the synthesized netlist of either level, without its source-location attributes, has the digest of release 1.0's. ``make compare-abstracts``: either level's abstract has 1.0's pins and keeps 1.0's free reserved M7 tracks free. Both run in ``make signoff`` of each level. Release 1.1's clean run of the 850 MHz level (``runs/release_1_1.rst``) passed both and repeated 1.0's layout and every figure
   * - G4
     - Setup into the SRAMs was taken to have more than 600 ps to spare, but the free-list read register into the store macros' write address and enable had +90.8 ps at 850 MHz on release 1.0's routed database, and -33.2 ps at 1052 ps.
     - Medium
     - The store write address is the first macro path to go, and the run records list it with its slack and fix.
     - ``runs/grade_950.rst``: the ``into_sram`` class in each table of worst paths
   * - G5
     - The locked ``tb/pending`` holds the single row ``*``, so a change that makes ``test=idle`` print 11 cycles could be listed as pending and land with ``SIGNOFF OPEN``.
     - Medium
     - The row stays, so that a failing run is kept as a listed miss rather than removed. A bench row in either pending list is a miss that blocks release 1.1 and stands in the README.
     - ``signoff run ... --release`` of both levels for release 1.1, which allows no open row: both ended ``SIGNOFF PASS`` on the clean builds of commit ``517cf85`` (``runs/release_1_1.rst``)

Review of the eight-class derivative
------------------------------------

The derivative ``hwamei_voq_tc8`` is the same RTL with ``NUM_TC`` = 8 at
850 MHz on an outline of its own. Its plan was reviewed against the
requirements, the locked limits, the earlier rows, and the project's
documents, run records, flow settings, outline and digest scripts, design
files, testbench and the queue and dispatcher RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The outline script took a first guess of the height without the 2.16 um core margins and searched six row pairs above it, so it returned the top of its window (52.51% for release 1.0, where one pair more gives 52.06%). For the derivative that window gives about 52.7% at the floorplan, at the edge of the 52% band.
     - High
     - The search starts from one row pair and stops at the first height at or under 52%, then keeps the nearer of that height and the one below. The frozen levels type their outline and are not affected.
     - ``flow/hooks/outline.tcl`` on the derivative's first netlist: 247 row pairs, 200.07 x 133.38 um, 51.85% (246 pairs give 52.28%), typed into its settings. The floorplan check reads 51.95% (``runs/tc8_trial.rst``)
   * - D2
     - An RTL fix written as ``if (NUM_TC == 8) begin : g_wide ... end else begin : g_chase ... end`` moves ``u_queue.chase_entry[0]`` to ``u_queue.g_chase.chase_entry[0]``, so ``make netlist-release`` fails on both released levels.
     - High
     - Eight-class logic goes into new blocks beside the unchanged four-class code, chosen by constant expressions, and never wraps existing registers in a new generate block.
     - ``make netlist-release`` of both released levels in ``make ci`` on every landing. The derivative needed no RTL change so far: its placed timing met at +69.1 ps (``runs/tc8_trial.rst``)
   * - D3
     - The design file gives ``NUM_TC`` = 8 to the testbench, but the flow takes no define, so ``make LEVEL=hwamei_voq_tc8`` synthesizes four classes, the netlist bench reads ``ID`` = 0x564F5104 and passes at four, and only the equivalence check fails, hours into the build.
     - High
     - One define, ``HWAMEI_VOQ_NUM_TC``, given by the design file to the testbench, by the level's flow settings to synthesis, and by the level's design file to the four-state run and the reset starts. The floorplan check counts one clock gate for each VOQ of the level's settings.
     - The floorplan check of the derivative in ``make ci`` (64 VOQ clock gates), and its bad case with a count of 16, which fails. The testbench on the RTL reports ``NUM_TC 8`` from ``ID``; the run on the netlist is sign-off's ``gatesim``
   * - D4
     - CI of two levels took 21 min 47 s. The derivative adds its 12 testbench runs, a flow through placement of about 59,000 instances and a third early check.
     - Low
     - None needed, since the limit is 180 minutes. The thread counts of CI's side-by-side jobs add up to 15.
     - CI's time of each release commit in its release record
   * - D5
     - The plan's 56,651 placed instances came from a run with the kit's adder map, the chase read's 256-way mux is unchanged at eight classes (its result loads 128 registers in place of 64), ``free_entry`` gains about 96 loads per bit, and release 1.0 holds 9,960 flops, not 10,500.
     - Low
     - The trial record gives these figures as measured.
     - ``runs/tc8_trial.rst``: cells by unit, flops and chain lengths, and the worst placed paths by class with their fanout

Known limitations
-----------------

These weaknesses were found while the units were written or since. Those still open are listed.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Row
     - Case
     - Status
   * - L1
     - The flop that records an AHB address phase taken in the fabric reset's tail had no reset and held itself while ``hready`` was low. With ``hready`` tied straight to ``hreadyout``, a random power-up state held ``hreadyout`` low in reset.
     - Closed by row F1.
   * - L2
     - Descriptor traffic confined to the groups of one estimate bank keeps its read port busy, so acknowledgments for other groups of that bank fold only on lookups of their own group. ``test=feedback`` folds 15.4% of them (``ack_fold_pct_one_bank``, seed 1, five-deep FIFOs).
     - Open, counted in ``CNT_ACK_DROP_FULL`` and ``CNT_ACK_DROP_AGE``.
   * - L3
     - Mutants that the testbench cannot catch. A clock inverted at the clock gate of one next-pointer word is invisible to zero-delay simulation (row F3). Bit 21 of the 32-bit ``CNT_ACK_DROP_AGE`` needs at least 2,097,152 acknowledgments, one a cycle at most, which is 2.47 ms of simulated time, about 64 s of the testbench against its 40 s for all runs, and about 2.7 hours of the netlist simulations. In the derivative the same counter bit survives, and so do two mutants of single VOQs: the chase refresh of VOQ 22 held off, and the tail of VOQ 60 written at every edge its clock gate opens. The testbench spreads its traffic over 64 VOQs, and neither VOQ sees the sequence that shows the fault (a pop that leaves at least two entries with no pop of the same VOQ at the next edge, and a pop or refresh of VOQ 60 followed by an enqueue to it). The testbench is locked for the derivative, so no test was added.
     - Open, listed. The derivative's mutants check passes with 29 of 30 and 18 of 20 (sign-off's function checks at eight classes, on the RTL of ``fadb8be``).
   * - L4
     - The sustained workload can drop acknowledgments, and the model does not predict which, so it accepts every route choice that some set of dropped folds allows. In ``test=workload`` 101 route choices are checked exactly and 10,300 against several allowed estimates. The counter sum is exact.
     - Open. Exact checking would need a cycle-accurate model of the fold FIFOs.
