# Hwamei-VOQ

Hwamei-VOQ is the ingress virtual-output-queue scheduler of the Dragonfly NIC.
It accepts one 128-bit descriptor a cycle, chooses one of eight source routes
for it by congestion estimate, VC depth and hop count, queues it in one of
`8 * NUM_TC` VOQs over a 256-entry SRAM store, and sends one 160-bit packet a
cycle to the link layer on a VC that holds credit. Acknowledgments fold queue
depths into the estimates, and software reaches the registers over AHB-Lite.
The block is one flat level, `hwamei_voq`, on ASAP7 with
OpenROAD-flow-scripts at 850 MHz (SS, 0.63 V, 100 C).

![Routed hwamei_voq, signal layers M2 to M7](runs/route.png)

**Status:** signed off. The eighth routed run (`runs/eighth_route.rst`)
routes the clock trunk alone in windows at its pins before the other nets,
repairs after the ECO the trunk nets that were left off M5 and M6, and then
runs the router's check of the whole block in rounds, routing again the
signal nets that its markers name beside the trunk. `signoff run
signoff/hwamei_voq.toml` on the result ends `SIGNOFF PASS` (28 checks
passed, `signoff/pending` empty), and the project's audit finds no
violation of the three product rules. A whole `make signoff` from a fresh
clone of commit `e1c05a3`, with an empty build folder, rebuilt the same
routed database (bit for bit; the GDS differs only in its time stamps) and also ended `SIGNOFF PASS` with the same
figures.

## Targets and results

Measured figures come from the eighth routed run, its ECO, trunk repair and
check rounds (`runs/eighth_route.rst`, sign-off run `build/signoff/full13`),
with extracted parasitics, unless noted. Figures
on SRAM paths rest on the typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock setup at SS, `func`, 5% derates | WNS >= 0 | +36.9 ps | `signoff` slack |
| Hold at FF | WNS >= 0 | +5.0 ps | `signoff` slack |
| Fabric clock, scan shift | 2500 ps, 10 ns | met | `signoff` slack |
| Core clock insertion delay | <= 350 ps | 216.5 to 286.1 ps at SS, 125.8 to 181.1 ps at FF | `make clock-report` |
| Core clock skew, every sink | <= 80 ps | 69.6 ps at SS, 55.3 ps at FF | `make clock-report` |
| Clock pin slew at TT | <= 60 ps | met | `signoff` clocks |
| SLVT share of the standard cells | <= 28% | 6.57% | `make vt-share` |
| Utilization, 3:2 outline | 52% | 52.6% on the floorplan, 55.3% after routing | `make utilization` |
| Product-rule audit | 0 violations | padding 0, M7 reservation 0, clock layers 0 | `make audit` |
| Static IR drop | <= 3% per rail | 2.05% (14.4 mV), an estimate on the SRAM power given for them | `signoff` ir |
| Power, `test=workload` at TT | none | 67.9 mW, 1.37 mW of it leakage, an estimate for the same reason | `signoff` power |
| DRC, LVS | clean | DRC: no deck marker outside the rules that stock blocks break, 0 router violations; LVS clean, by traced connectivity, since the kit has no LVS deck | `signoff` drc, routing, lvs |
| Sustained accept and dispatch rate | >= 99.9% | 100% and 100% | `signoff` bench, `test=workload` |
| Idle latency | <= 14 cycles | 10 | `signoff` bench, `test=idle` |
| Coverage | >= 90% lines and branches | 99.7% and 99.6% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | `signoff` mutants |

The block is one flat level, so there is no hierarchy to time flat.

## RTL freeze

The RTL of commit `35829d4` is proposed for freeze. Its outline is a die of
190.35 by 126.90 um (24,155 um2), derived in `doc/spec.rst` (Floorplan) from
6,918.5 um2 of standard cells, scan flops counted, and 5,056.1 um2 of macros
at 52% utilization and 3:2.

## Checks

`signoff run signoff/hwamei_voq.toml`, the machine's `signoff` command, is the
project's sign-off, and only its `SIGNOFF PASS` is signed off. The project's
own scripts in `scripts/` stand beside it, each with a bad case that must
fail (`make own-checks-selftest`):

| Script | Target |
| --- | --- |
| `audit_rules.tcl` | Product rules on the routed database (padding, clock layers, M7 reservation, clock wire length by layer), and the M7 tracks of the LEF abstract |
| `clock_tree.tcl` | Clock insertion delay and skew over every sink at SS and FF |
| `vt_share.tcl` | SLVT share of the standard cells |
| `utilization.tcl` | Utilization and aspect ratio at the floorplan, utilization after routing |
| `scan_shift.tcl` | A shift through every scan chain of the final netlist |
| `xprop.tcl` | A four-state Icarus simulation: no control output unknown after reset |
| `check_floorplan.tcl` | Floorplan and scan targets of the placed design, in CI |
| `check_views.tcl`, `check_views_gds.py`, `check_views_timing.tcl` | The hand-off views: the abstract's pins against the netlist and the pin edges, the GDS's top cell against the die, the netlist, SPEF and SDC read standalone, and each timing model against the block at its corner (`make check-views`, also run by `make views`) |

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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the own checks' bad cases |
| `make bench` | The testbench on the RTL, through `signoff` |
| `make place`, `make route`, `make final` | The flow to each stage (results in `build/flow/`); routing includes the clock trunk pass (`flow/trunk.tcl`) between global and detailed routing |
| `make eco` | The ECO on the routed database: hold and setup repair, and the nets of any router marker; then the clock trunk repair (`flow/trunk_repair.tcl`, `flow/trunk_reroute.tcl`), which routes again the trunk nets with shapes off M5 and M6, and up to three rounds of the router's check of the whole block (`flow/trunk_check.tcl`) with the rerouting of the signal nets that it finds beside the trunk |
| `make views` | The hand-off views in `build/views/`: GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist, and standalone SDC for `func` and `shift`; then `make check-views` |
| `make layout-picture` | A picture of the hand-off database (macros, cells by unit, the `core_clk` trunk on M5 and M6) in `build/flow/reports/asap7/hwamei_voq/eco/layout.png` |
| `make signoff` | The whole flow from a clean checkout, the views, the own checks and `signoff run` |
| `make model` | The Murphi models (outside CI) |

CI (`.ci/run`) calls `make ci`. The function checks run beside the flow
through detailed placement. A run from a fresh clone with an empty `HOME` took
about 20 minutes on this machine with a routing run beside it. `make signoff`
took 2 hours 31 minutes on 8 threads from a fresh clone, beside a CI run for
its first 18 minutes.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by `make`. The flow reads its inputs (`flow/`,
`constraints/`, `rtl/`, `design.json`) from a mirror in
`build/flow/inputs/` that `scripts/sync_inputs.sh` updates before each
stage, file by file and only where the content differs, so a stage is redone
when the content of one of its inputs changed, not its date.
