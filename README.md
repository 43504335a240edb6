# Hwamei-VOQ

Hwamei-VOQ is the ingress virtual-output-queue scheduler of the Dragonfly NIC.
It accepts one 128-bit descriptor a cycle, chooses one of eight source routes
for it by congestion estimate, VC depth and hop count, queues it in one of
`8 * NUM_TC` VOQs over a 256-entry SRAM store, and sends one 160-bit packet a
cycle to the link layer on a VC that holds credit. Acknowledgments fold queue
depths into the estimates, and software reaches the registers over AHB-Lite.
The block is one flat level, `hwamei_voq`, on ASAP7 with
OpenROAD-flow-scripts at 850 MHz (SS, 0.63 V, 100 C). A speed grade,
`hwamei_voq_950`, is the same RTL, outline, pins and product rules with the
core clock at 950 MHz, built from the same scripts with `LEVEL=hwamei_voq_950`.

![hwamei_voq placed and routed](runs/layout.png)

The 850 MHz level's layout of the RTL of `e3b24d2`
(`runs/reset_error_route.rst`). The ten SRAM macros are outlined and named,
the standard cells are coloured by unit, and the `core_clk` trunk is drawn on
M5 (black) and M6 (red).

![hwamei_voq_tc8 placed and routed](runs/layout_tc8_error.png)

The eight-class derivative `hwamei_voq_tc8` on its own outline of 200.07 by
133.38 um, drawn the same way from its layout of the same commit. The added
VOQ state of the queue fills the wider centre between the select and the
store.

**Status:** release 1.1 is commit `517cf85`, with both released levels on
the RTL before the repairs of `49eeb9a`. Since then the RTL drops an
acknowledgment past a lowered `FOLD.MAX_AGE`, ends an AHB address phase taken
in fabric reset with ERROR, and completes an ERROR response whose first cycle
had begun when a fabric reset takes effect (`e3b24d2`); synthesis runs
without FSM extraction, the 850 MHz level takes release 1.0's pins and the
scan stitch keeps a cross-domain capture off a chain's end (`9208fc2`). All
three levels have been laid out on `e3b24d2` (`runs/reset_error_route.rst`),
with the results below. Each ends `SIGNOFF PASS`, with `--record` and in a
plain run whose `record` check compares the figures, and every own script
passes but the audit, whose clock-layer rule is met on no level
(open, rows in `signoff/pending`), so the design is not signed off. Release
1.2 has not been built.

## Targets and results

All three columns come from the layouts of the RTL of `e3b24d2`, built by
`make views TRUNK_REPAIR_ROUNDS=0` (with `LEVEL=` for the grade and the
derivative), `make own-checks`, `signoff run --record`, which wrote the rows
of `runs/signoff.csv`, and a plain `signoff run`, which compared its figures
with them and gave the same (`runs/reset_error_route.rst`).
Figures are on extracted parasitics unless noted. Figures on SRAM paths, power
and IR drop rest on the typical-only macro views and are estimates.

| Target | Limit | `hwamei_voq`, 850 MHz | `hwamei_voq_950`, 950 MHz | `hwamei_voq_tc8`, 850 MHz, 8 classes | Source |
| --- | --- | --- | --- | --- | --- |
| Core clock setup at SS, `func`, 5% derates | WNS >= 0 at 1176 ps; at 1052 ps for the grade | +33.4 ps | +27.1 ps | +24.7 ps | `signoff` slack |
| Hold at FF | WNS >= 0 | +8.3 ps | +9.9 ps | +10.0 ps | `signoff` slack |
| Fabric clock, scan shift | 2500 ps, 10 ns | met | met | met | `signoff` slack |
| Core clock insertion delay | <= 350 ps | 222.8 to 282.4 ps at SS, 127.5 to 170.4 ps at FF | 215.5 to 280.1 ps at SS, 128.0 to 183.4 ps at FF | 227.4 to 282.0 ps at SS, 136.6 to 176.2 ps at FF | `make clock-report` |
| Core clock skew, every sink | <= 80 ps | 59.6 ps at SS, 42.9 ps at FF | 64.6 ps at SS, 55.5 ps at FF | 54.6 ps at SS, 39.6 ps at FF | `make clock-report` |
| Register mean clock arrival | within 10 ps of 1.0's 257.8 ps (SS) and 157.9 ps (FF) | 258.7 ps (+0.9) at SS, 155.7 ps (-2.2) at FF | 249.2 ps (-8.6) at SS, 152.6 ps (-5.3) at FF | 258.3 ps at SS, 160.0 ps at FF (reported; not a drop-in) | `make clock-report` |
| Clock pin slew at TT | <= 60 ps | met (43.6 ps) | met (40.6 ps) | met (43.3 ps) | `signoff` clocks |
| SLVT share of the standard cells | <= 28% | 6.42% | 7.14% | 8.16% | `make vt-share` |
| Outline, 3:2 | die 190.35 x 126.90 um, frozen | 24,155.4 um2 | 24,155.4 um2 | 200.07 x 133.38 um, 26,685.3 um2 (its own) | `signoff` goals |
| Utilization | 52% when the outline was frozen; reported for the grade | 52.97% on the floorplan, 55.82% after routing | 52.97% on the floorplan, 55.80% after routing (reported) | 51.90% on the floorplan, 54.51% after routing | `make utilization` |
| Placed instances | about 50,000 | 53,598 | 53,881 | 62,016 (estimated about 62,000) | `make instance-count` |
| Product-rule audit | 0 violations | padding 0, clock layers 3,982 on 221 of 401 trunk nets (open, `signoff/pending`), M7 reservation 0 | padding 0, clock layers 3,623 on 200 of 386 trunk nets (open, `signoff/pending`), M7 reservation 0 | padding 0, clock layers 4,143 on 216 of 424 trunk nets (open, `signoff/pending`), M7 reservation 0 | `make audit` |
| Abstract against release 1.0's | pin for pin equal, reserved M7 tracks free | equal pins; 992 of 992 reserved tracks free | equal pins; 992 of 992 reserved tracks free | not a drop-in: its own outline and pins | `make compare-abstracts` |
| Static IR drop | <= 3% per rail | 2.13% (14.9 mV), an estimate | 2.47% (17.3 mV), an estimate | 1.78% (12.4 mV), an estimate | `signoff` ir |
| Power, `test=workload` at TT | none | 68.0 mW, 1.37 mW of it leakage, an estimate | 75.4 mW, 1.37 mW of it leakage, an estimate | 68.8 mW, 1.39 mW of it leakage, an estimate | `signoff` power |
| DRC, LVS | clean | DRC: no deck marker outside the rules that stock blocks break, on the 52 of 260 windows that the deck ran; routing: 0 violations; LVS clean, by traced connectivity | DRC: no deck marker outside the rules that stock blocks break, on the 52 of 260 windows that the deck ran; routing: 0 violations; LVS clean, by traced connectivity | DRC: no deck marker outside the rules that stock blocks break, on the 59 of 294 windows that the deck ran; routing: 0 violations; LVS clean, by traced connectivity | `signoff` drc, routing, lvs |
| Sustained accept and dispatch rate | >= 99.9% | 100% and 100% | 100% and 100% | 100% and 100% | `signoff` bench, `test=workload` |
| Acknowledgments folded at full rate | none | 94.8% (random groups), 15.8% (one bank) | 95.4% (random groups), 15.1% (one bank) | 94.8% (random groups), 15.8% (one bank) | `test=workload`, `test=feedback` |
| Idle latency | <= 14 cycles | 10 | 10 | 10 | `signoff` bench, `test=idle` |
| Coverage | >= 90% lines and branches | 99.7% and 99.6% | 99.7% and 99.6% | 99.7% and 99.6% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 control | 28 of 30, 20 of 20 control | 29 of 30, 18 of 20 control | `signoff` mutants |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed, `record` included) | `SIGNOFF PASS` (29 passed, `record` included) | `SIGNOFF PASS` (29 passed, `record` included) | `signoff run` |

The block is one flat level, so there is no hierarchy to time flat.

## Closed and open

Closed on the layouts of `e3b24d2`, on all three levels
(`runs/reset_error_route.rst`):

- F11: a fabric reset that takes effect in the first cycle of an ERROR
  response gives its second cycle, so the master never sees OKAY for a
  refused transfer (`test=reset_fab` passes; `make reset-starts` 200 of
  200).
- F12: on the 850 MHz level the eco target's `flow/clock_mean.tcl` sets the
  two root clock buffers to RVT, and `make clock-report` reads the
  `core_clk` register mean at +0.9 ps from release 1.0's at SS.
- F5, F6, F8, F9 and F10 (the fold window, ERROR for a phase taken in reset,
  synthesis without FSM extraction, the scan chain's end, the 850 MHz
  level's pins) hold on all three layouts: `test=feedback`, `test=reset_fab`,
  sign-off's `rtl`, `make scan-sim` and `make compare-abstracts` pass.
- The derivative has a layout of the repaired RTL, with hold at FF of
  +10.0 ps.

Open, with their reasons in `doc/design_review.rst` and the run records:

- The clock-layer rule is met on no level: 3,982 trunk shapes lie off M5
  and M6 outside via stacks on 221 of the 850 MHz level's 401 trunk nets,
  3,623 on 200 of the grade's 386, and 4,143 on 216 of the derivative's 424.
  The rows stand in `signoff/pending`. The trunk pass's via-stack windows
  end with markers on about a quarter of the trunk nets (105, 97 and 116),
  which the main routing then routes on any layer. The attempts on the
  windows are in `runs/stack_route.rst` and `runs/nofsm_route.rst`; the
  trunk repair rounds (about 25 minutes a round) were not run.
- Hold at FF is under the ECO's 10 ps margin on the 850 MHz level (+8.3 ps)
  and the grade (+9.9 ps), though met.
- L2: traffic confined to one estimate bank folds 15.8% of acknowledgments
  (850 MHz level).
- L3: two mutants stand at four classes, three at eight. Bit 21 of
  `CNT_ACK_DROP_AGE` needs 2.1 million acknowledgments, beyond the
  testbench's time. The clock inverted at the gate of next-pointer word 52
  cannot be seen in zero-delay simulation. The derivative's two single-VOQ
  faults are not reached by the locked testbench. On `e3b24d2` the mutants
  ran only inside `signoff run` (28 of 30 and 20 of 20 on both released
  levels, 29 of 30 and 18 of 20 on the derivative, the same survivors).
- L4: the workload's model accepts every route choice that some set of
  dropped folds allows, so most of its route checks are not exact.
- The router's blind spot beside held special wires: the trunk repair and
  the rerouting sessions route with every other net held, and the router's
  check of the whole block afterwards is what finds their errors.
- Sign-off's DRC deck runs on about a fifth of the die's windows in one
  draw (52 of 260 on the released levels, 59 of 294 on the derivative); no
  further draws were made on these layouts.
- Sign-off's `rtl` check rests 3 of its 31,516 compare points
  (`u_select.cost_class[2]`, `u_select.pick_class[2]` and
  `u_select.term_class[2]`) on 20,000 random cycles instead of a proof, on
  both released levels; it passes and prints this as a note.

Sign-off found these checks not applicable, with the reasons it printed:

| Check | Reason |
| --- | --- |
| `frozen` | the configuration freezes nothing |
| `antenna` | the kit has no antenna rules |
| `rebuilt` | no [[rebuilt]] view is listed |
| `levels` | no macro is a hardened block with a gds and no netlist |
| `faults` | no [[fault]] is listed for this run |

## RTL

The RTL of commit `35829d4` was frozen with a die of 190.35 by 126.90 um
(24,155 um2), derived in `doc/spec.rst` (Floorplan) at 52% utilization and
3:2, and the outline has been typed into `flow/config.mk` since. Five changes
followed, each with its reason in `doc/design_review.rst` (rows F1, F2, F5, F6
and F11): the AHB slave keeps `hreadyout` high in reset from any power-up
state, the fold FIFOs are five entries deep, an acknowledgment past a lowered
`FOLD.MAX_AGE` is dropped and never folded, an AHB address phase taken while
the fabric side is in reset ends with ERROR, and an ERROR response whose first
cycle had begun when a fabric reset takes effect ends with its second cycle.
Synthesis runs without FSM extraction (row F8). The released levels
synthesize 45,809 cells (sign-off's `synth_cells`) from the RTL of `e3b24d2`, which `make
netlist-release` holds to that netlist.

The eight-class derivative `hwamei_voq_tc8` takes the same RTL with the one
define `HWAMEI_VOQ_NUM_TC` at 8, which the released levels leave at its
default of 4. Its RTL is frozen at commit `e0fe88a`, which added the define
and nothing else, and since then it takes every repair of the RTL with the
released levels (the last at `e3b24d2`). Its placed timing met in every class
(`runs/tc8_trial.rst`), so no RTL change was made for it alone.

## Checks

`signoff run signoff/hwamei_voq.toml` runs the machine's `signoff` command.
The design is signed off when `signoff run` ends `SIGNOFF PASS` on every
level and every own script below passes. The project's own scripts in
`scripts/` stand beside it, each with a bad case that must fail
(`make own-checks-selftest`):

| Script | Target |
| --- | --- |
| `audit_rules.tcl` | Product rules on the routed database (padding, clock layers, M7 reservation, clock wire length by layer), and the M7 tracks of the LEF abstract. A clock trunk shape off M5 and M6 is excused only as a landing between two vias of a stack from a pin up to M5, less than one pitch of its layer between the vias and no longer than their offset and enclosures (`flow/hooks/via_stacks.tcl`, which the trunk repair also reads); the excused landings are listed by layer |
| `clock_tree.tcl` | Clock insertion delay and skew over every sink at SS and FF, and the register mean within 10 ps of release 1.0's (257.8 ps at SS, 157.9 ps at FF) |
| `vt_share.tcl` | SLVT share of the standard cells |
| `utilization.tcl` | Utilization and aspect ratio at the floorplan, utilization after routing |
| `scan_shift.tcl` | A shift through every scan chain of the final netlist |
| `xprop.tcl` | A four-state Icarus simulation: no control output unknown after reset |
| `check_floorplan.tcl` | Floorplan and scan targets of the placed design, in CI |
| `reset_starts.sh` | The fabric reset on a one-slave bus from 200 random start states: `hreadyout` high and `hresp` low from the fourth fabric edge after `fab_rst_n` falls until it rises, and an access in the first cycle after the rise ends ERROR after a wait state (`make reset-starts`) |
| `instance_count.tcl` | Placed instances of the hand-off database by kind (`make instance-count`) |
| `netlist_digest.sh` | The synthesized netlist, without its source-location attributes, against the reference digest of the netlist of `e3b24d2`'s RTL synthesized with the flow of `9208fc2` (`make netlist-release`) |
| `compare_abstracts.py` | The level's LEF abstract against release 1.0's (`flow/levels/release_1_0.lef`): outline, pins, pin layers and positions, and every reserved M7 track that 1.0 leaves free (`make compare-abstracts`) |
| `path_classes.tcl` | The worst paths of each class (register to register, inputs, outputs, clock-gate enables, into and out of the SRAMs) and of the three groups that grow with `NUM_TC`, with depth, largest fanout and clock skew, read from a sign-off run's own inputs or from the placed database (`make place-paths`); a report, with no verdict |
| `unit_cells.tcl` | Cells, flops and clock gates by unit of a synthesized or placed database; a report |
| `drc_windows.py` | The distinct windows of the die that sign-off's DRC deck ran over several draws, from the clipped windows each draw leaves, and the list of those not run; a report |
| `check_views.tcl`, `check_views_gds.py`, `check_views_timing.tcl` | The hand-off views: the abstract's pins against the netlist and the pin edges, the GDS's top cell against the die, the netlist, SPEF and SDC read standalone, and each timing model against the block at its corner, the hold model's clock-to-output at or before the block's earliest (`make check-views`, also run by `make views`) |

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | The specification: function, pipeline, clocking and resets, floorplan, budgets, model results, size |
| `doc/interface.rst` | Ports, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings with the test or run that covers each, and known limitations |
| `doc/integration.rst` | Notes for chip integration |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`)
with the asap7 platform, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), rumur (for
`make model` only) and the machine's `signoff` command.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the grade's and the derivative's bench and flow through placement, `make netlist-release` of both released levels, `signoff run --early` on each level's placed database, the floorplan check and the own checks' bad cases |
| `make bench` | The testbench on the RTL, through `signoff` |
| `make place`, `make route`, `make final` | The flow to each stage (results in `build/flow/`); routing includes the clock trunk pass (`flow/trunk.tcl`) between global and detailed routing |
| `make eco` | The ECO on the routed database: hold and setup repair, and the nets of any router marker; then the clock trunk repair (`flow/trunk_repair.tcl`, `flow/trunk_reroute.tcl`), which routes again the trunk nets with shapes off M5 and M6, and up to five rounds of the router's check of the whole block (`flow/trunk_check.tcl`) with the rerouting of the signal nets that it finds beside the trunk; last, where routing moved the `core_clk` register mean out of its bound, the clock buffers nearest the root are swapped between LVT and RVT (`flow/clock_mean.tcl`) |
| `make views` | The hand-off views in `build/views/`: GDS, LEF abstract, Liberty for setup and for hold and SPEF at SS and FF, netlist, and standalone SDC for `func` and `shift`; then `make check-views` |
| `make layout-picture` | A picture of the hand-off database (macros, cells by unit, the `core_clk` trunk on M5 and M6) in `build/flow/reports/asap7/hwamei_voq/eco/layout.png` |
| `make signoff` | The whole flow from a clean checkout, the views, the own checks and `signoff run` |
| `make ... LEVEL=hwamei_voq_950` | Any target above for the 950 MHz grade, in `build/hwamei_voq_950/`, with the grade's settings (`flow/levels/hwamei_voq_950.mk`) and configuration (`signoff/hwamei_voq_950.toml`) |
| `make ... LEVEL=hwamei_voq_tc8` | Any target above for the eight-class derivative, in `build/hwamei_voq_tc8/`, with its settings (`flow/levels/hwamei_voq_tc8.mk`), design file (`designs/hwamei_voq_tc8.json`) and configuration (`signoff/hwamei_voq_tc8.toml`) |
| `signoff run signoff/hwamei_voq.toml --release` | The release bars on a built folder, after `make signoff`; nothing may be open |
| `make model` | The Murphi models (outside CI) |

CI (`.ci/run`) calls `make ci`. The function checks (4 threads) run beside
the 850 MHz level's flow through detailed placement (5 threads), the grade's
part and the derivative's part (3 threads each). For the grade and the
derivative, the configuration is read, the bench runs, and the flow runs
through detailed placement with its floorplan check. `make netlist-release`
then holds both released levels' netlists to the reference netlist, and `signoff run
--early` reads each level's placed database with that level's constraints. A run from a fresh
clone of `5cf12d0` with an empty `HOME` took 21 minutes 47 seconds on this
machine with an ECO run beside it. From a fresh
clone, `make signoff` (the flow, the hand-off views, the own checks and
`signoff run`) took 2 hours 19 minutes on 8 threads for release 1.0
(`runs/release_1_0.rst`).

The levels can be built side by side, each in its own folder. The
850 MHz level runs on 8 threads and the grade and the derivative on 7, so
the 850 MHz level and either of the others together fit the machine's 15
cores (`LEVEL_THREADS` in `flow/level.mk`; a run repeats exactly
only at the same count). Memory is the limit. The sessions that take 15 GB
or more (the trunk pass, detailed routing and the ECO's sessions, among them
the router's check of the whole block, `flow/trunk_check.tcl`, at about
30 GB) hold a lock that every build on the machine shares (`HEAVY_LOCK`),
and so do `make signoff`'s own checks and its `signoff run`, so one build
waits for the other there. With the lock, two builds side by side peaked at
42.8 GB of the machine's 47 (`runs/release_1_1.rst`). A machine with less
memory should build one level at a time. `make own-checks` and
`signoff run` started by hand do not hold the lock for the whole round; run
them with no heavy session beside them.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by `make`. The flow reads its inputs (`flow/`,
`constraints/`, `rtl/`, `design.json`) from a mirror in
`build/flow/inputs/` that `scripts/sync_inputs.sh` updates before each
stage, file by file and only where the content differs, so a stage is redone
when the content of one of its inputs changed, not its date.
