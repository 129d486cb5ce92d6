# Lawton-FRS

Lawton-FRS is the flow replication slice of a network visibility ASIC. It takes
one packet descriptor per cycle, hashes its IPv4 five-tuple, looks the flow up
in a banked two-way flow table, checks the payload signature against a dedup
filter, and returns one decision per descriptor in arrival order, with the
tool-port mask read from a copy-map table. A 577-bit pass-through bus crosses
the block west to east through two register stages, and a control ring on its
own 100 MHz clock reaches the registers. The block `frs` is implemented flat in
ASAP7 for 1.0 GHz at the slow corner, with 11 SRAM macros (six flow banks, four
dedup banks and the copy-map).

![Routed design, run route-1](runs/route-1.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| sustained rate | 1,000 descriptors per 1,000 cycles | 1,000 | signoff bench, `route-1` |
| latency without contention | at most 14 cycles | 13 | signoff bench, `route-1` |
| setup at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV, both modes | +1.2 ps (func), +780.7 ps (shift) | signoff slack, `route-1` |
| hold at SS and FF | 8 ps uncertainty | -2.0 ps at SS, -3.1 ps at FF on 2 endpoints: **missed** | signoff slack, `route-1` |
| clock skew | 80 ps | 124.4 ps over 23,404 registers (5th to 95th percentile 69.8 ps): **missed** | `make targets`, `route-1` |
| port registers near the mean clock | 30 ps | met | signoff clocks, `route-1` |
| clock pin slew at TT | 60 ps (signoff, ASAP7) | 129.95 ps on 45 of 23,540 pins: **missed** | signoff clocks, `route-1` |
| SLVT share | at most 32% of cells | 3.8% | `make targets`, `route-1` |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um (1.494:1), 52.4% at the floorplan, 55.0% routed | `make targets`, signoff placement, `route-1` |
| placed instances | about 50,000 planned, 100,000 ceiling | 94,997 with six flow banks | signoff placement, `route-1` |
| static IR drop | 3% per rail at 1.25 times the virus power (2.4% at it) | VDD 0.86%, VSS 3.57% in one row: **missed** (estimate for the SRAM share) | signoff ir, `route-1` |
| power at TT on the virus run | none | 53.7 mW, 21.3 mW of it in the SRAMs (estimate) | signoff power, `route-1` |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations, 0 DRC violations, LVS clean | signoff routing, drc, lvs, `route-1` |
| scan | 16 chains, shift at 100 MHz | all 16 chains shift intact on the final netlist | `make scan-sim`, `route-1` |
| line and branch coverage | 90% | 99.7% and 99.3% | signoff coverage, in CI |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | signoff mutants, after the bench change |

`route-1` is recorded in `runs/route-1.rst`. Every figure of the table comes
from signoff or from the project's own checks on that run's final database,
with extracted parasitics. The SRAM timing views are typical only, so the paths
through the SRAMs and the SRAM share of power and IR drop are estimates. Six
flow banks were built, the count in the accepted range (6 to 10) that comes
nearest the planned instance count (`runs/synth-1.rst`).

## RTL freeze

The RTL is frozen at commit 21d332e, the commit that takes every clock-gate
enable from a register. The outline that 52% starting utilization gives at
about 3:2 is a die of 313.902 by 210.06 um (65,938 um2, 1.49:1, long side
east-west), with the core 1.08 um inside it. `signoff/frs.toml` holds the
outline as goals. Later RTL changes need a reason from a report, a review or a
failing test.

## Sign-off status

The block is not signed off. The parts of `make signoff` (the flow to GDS,
`make views`, `signoff run signoff/frs.toml`, `make ir-map` and
`make own-checks`) were run one after another on the build of `route-1`; one
`make signoff` from a clean checkout has not been run end to end. Signoff
reached a verdict in both modes at SS, TT and FF (`runs/signoff.csv` holds its
recorded figures), and passed
routing, DRC, LVS, antennas, the grid, power, equivalence, the RTL match,
crossings, constraints and exceptions. The misses stand in `signoff/pending`
with their figures: hold by 2 to 3 ps on two endpoints, the clock pin slew at
TT, 90 port and buffer slews at SS, the VSS drop in one row, and the clock
skew target (an own check). A gate-level bench run that failed in `route-1`
came from the bench's own check, which the bench now meets (gatesim passed on
both netlists after the change). The
ECO stage repairs setup by SLVT swaps only, because hold buffers added to the
routed database stopped the router (DRT-1231). The hand-off views are built by
`make views` from that database and are not signed off either.

The level is flat, so its sign-off timing, which `signoff` runs on the whole
layout, is also its flat timing. There is no partition whose views would have
to be timed against the top.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command that judges every check of `signoff/frs.toml`
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys
* Verilator, which `signoff` uses for the testbench
* Icarus Verilog, for the scan shift and four-state reset simulations
* rumur, for `make model` only (Debian package `rumur`)

Detailed routing holds about 44 GB on 12 threads. On a 48 GB machine give it
swap space, or lower `ROUTE_THREADS`.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and supply check and its run on a bad input, and the project's own sign-off scripts on their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow to that stage; each stage's database under `build/frs/STAGE/`, redone only when its inputs' content changes |
| `make signoff` | every stage, the hand-off views, `signoff run signoff/frs.toml`, the IR map and the project's own checks |
| `make views` | hand-off views of the final database in `build/frs/views/` |
| `make own-checks` | scan shift simulation, four-state reset simulation, and the targets that `signoff` does not measure |
| `make timing STAGE=cts` | the flow's timing report of a saved stage |
| `make model` | the Murphi models of the ring handshake and the flow bank pipeline |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, review table, models, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models and their make fragment |
| `constraints/` | SDC of the modes `func` and `shift`, by clock and interface |
| `flow/` | flow settings and scripts by stage, hand-off views, SRAM power views, IR map |
| `signoff/` | signoff configuration, locked limits, bump feed points and open items |
| `runs/` | run table and records |
| `tests/` | floorplan check, own sign-off scripts, their cases and the CI script |
