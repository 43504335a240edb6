# Hwamei-VOQ

Hwamei-VOQ is the ingress virtual-output-queue scheduler of the Dragonfly NIC.
It accepts one 128-bit descriptor a cycle, chooses one of eight source routes
for it by congestion estimate, VC depth and hop count, queues it in one of
`8 * NUM_TC` VOQs over a 256-entry SRAM store, and sends one 160-bit packet a
cycle to the link layer on a VC that holds credit. Acknowledgments fold queue
depths into the estimates, and software reaches the registers over AHB-Lite.
The block is one flat level, `hwamei_voq`, on ASAP7 with
OpenROAD-flow-scripts at 850 MHz (SS, 0.63 V, 100 C).

![Placed hwamei_voq, cells coloured by unit, macros in grey](runs/placement_adders.png)

**Status: not signed off.** The RTL, testbench, models, constraints and the
flow through placement are done and pass their checks. The clock tree and
routing are under way: no routed database exists yet, so every layout, timing
and deck check of `signoff` is open in `signoff/pending`. The picture is the
placed block.

## Targets and results

Measured figures name the run that made them (`runs/README.rst`). Figures on
SRAM paths rest on the typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, `func` | 1176 ps, WNS >= 0 | +66.4 ps at placement, ideal clocks; routed: not yet | `placement_adders` |
| Fabric clock | 2500 ps | +1059.6 ps at placement | `placement_adders` |
| Hold at FF | >= 0 | +10.0 ps on the SRAM inputs after repair, placement parasitics; routed: not yet | `runs/clock_tree.rst` |
| Core clock insertion delay | <= 350 ps | 313.5 to 381.7 ps register arrival at SS after the tree, placement parasitics (miss) | `runs/clock_tree.rst`, not yet routed |
| Core clock skew | <= 80 ps | 68.2 ps at SS, 38.3 ps at FF, same run | `runs/clock_tree.rst`, not yet routed |
| SLVT share | <= 28% | 5.6% at placement | `placement_adders` |
| Utilization, 3:2 outline | 52% | 52.6% on the floorplan; die 190.35 x 126.90 um | `placement_adders` |
| Sustained accept rate | >= 99.9% | 100% (`bench_accept_pct`) | `signoff` bench, `test=workload` |
| Sustained dispatch rate | >= 99.9% | 100% (`bench_dispatch_pct`) | `signoff` bench, `test=workload` |
| Idle latency | <= 14 cycles | 10 (`bench_idle_latency_cycles`) | `signoff` bench, `test=idle` |
| Coverage | >= 90% lines and branches | 99.7% and 99.1% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | `signoff` mutants |
| Product-rule audit | 0 violations | padding 0 on the placed database; clock layers and M7 not yet judged | `make audit` on the placed database |
| Static IR drop | <= 3% per rail | not yet run | open |
| DRC, LVS | clean | not yet run | open |

The block is one flat level, so there is no hierarchy to time flat.

Own checks that stand beside `signoff` (in `scripts/`, each with a bad case
that must fail, run by `make own-checks-selftest`): the product-rule audit,
clock insertion and skew, the SLVT share, utilization, a scan shift
simulation through every chain, a four-state reset simulation, and the
floorplan and scan check of the placed design (`make check-floorplan`).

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
Verilog, KLayout, rumur (for `make model` only) and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/hwamei_voq.toml` is signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off's lock, design, bench and mutants checks, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL, through `signoff` |
| `make place` | Synthesis, floorplan and placement (results in `build/flow/`) |
| `make model` | The Murphi models (outside CI) |
| `make signoff` | The whole flow from a clean checkout, the hand-off views, `signoff run` and the project's own checks |

CI (`.ci/run`) calls `make ci`. The function checks run beside the flow
through detailed placement. A run from a fresh clone with an empty `HOME` took
17 minutes on this machine.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by `make`.
