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

**The block is signed off at commit 38b7145**: `route-7`, one `make signoff`
from a clean checkout of d091d08 that built every stage, and `make signoff`
again in that checkout at 38b7145 (which changes no stage input), ends
`SIGNOFF PASS frs: 29 passed`, and every project check passes, the clock skew
among them (`runs/route-7.rst`). Release 1.0 (commit cdd2828, run `route-6`)
was not signed off; its figures stand in `runs/release-1.0.rst`.

Release 1.1 is in preparation. 63d6d8f changes the shift mode's constraints,
so that signoff times `scan_en`, and the ECO's timing session, which now reads
the committed SDC on the extracted layout as signoff does; 821cad9 makes
detailed routing run on 14 threads by default. Neither release run has ended:
`route-8` (63d6d8f, 8 routing threads) was stopped in detailed routing
(`runs/route-8.rst`), and `route-9` (821cad9, 14 routing threads) routed
without a violation and ran its ECO, and was stopped in the final stage
(`runs/route-9.rst`). On the machines of both runs a whole `make signoff`
takes about 6.5 h. Main is therefore not yet signed off, and every figure
below is `route-7`'s.

| Final layout, `route-7` | Static IR drop, `route-7` |
|---|---|
| ![Macros, placed cells, pass-through columns and pins of route-7's final database, without wires, vias and fill](runs/route-7.png) | ![IR drop map of route-7 at the power-virus power](runs/route-7-ir.png) |

The layout picture is drawn by `make picture STAGE=final` without wires, vias
and fill cells, so that the supply straps do not cover the placement.

## Targets and results

Every figure comes from `route-7`'s build, signed off at commit 38b7145, on
the final database with extracted parasitics (`runs/route-7.rst`).

| Target | Specification | Result |
|---|---|---|
| sustained rate | 1,000 descriptors per 1,000 cycles | 1,000 (signoff bench) |
| latency without contention | at most 14 cycles | 13 (signoff bench) |
| setup at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV, both modes | +20.5 ps (func), +785.1 ps (shift) |
| hold at SS, TT and FF | 8 ps uncertainty | +17.0 ps at SS, +10.3 ps at TT, +5.9 ps at FF (both modes) |
| clock skew | 80 ps | 61.3 ps over 23,404 registers (5th to 95th percentile 37.9 ps) (`make targets`) |
| port registers near the mean clock | 50 ps (signoff) | 25.1 ps, 0 of 1,776 port registers over |
| clock pin slew at TT | 60 ps (signoff, ASAP7) | 53.2 ps |
| slew | 320 ps (library) | 0 pins over, worst 277.1 ps at SS (276.0 ps at FF) |
| SLVT share | at most 32% of cells | 4.6% (`make targets`) |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um (1.494:1), 52.4% at the floorplan, 55.3% routed |
| placed instances | about 50,000 planned, 100,000 ceiling | 96,261 with six flow banks |
| static IR drop | 3% per rail at 1.25 times the virus power (2.4% at it) | 1.08% (7.5 mV) VDD, 0.84% VSS, estimate for the SRAM share |
| power at TT on the virus run | none | 54.7 mW, 21.3 mW of it in the SRAMs (estimate) |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations, 0 DRC violations, LVS clean |
| scan | 16 chains, shift at 100 MHz | all 16 chains shift intact on the final netlist (`make scan-sim`) |
| line and branch coverage | 90% | 99.7% and 99.3% |
| mutants | 26 of 30, 14 of 20 in control | 100% and 95% (default draw) |
| hand-off views | read back as the top reads them | `make views-read` passed |

The SRAM timing views are typical only, so the paths through the SRAMs and the
SRAM share of power and IR drop are estimates. Six flow banks were built, the
count in the accepted range (6 to 10) that comes nearest the planned instance
count (`runs/synth-1.rst`).

## RTL freeze and release

The RTL is frozen at commit 21d332e, the commit that takes every clock-gate
enable from a register. The outline that 52% starting utilization gives at
about 3:2 is a die of 313.902 by 210.06 um (65,938 um2, 1.49:1, long side
east-west), with the core 1.08 um inside it. `signoff/frs.toml` holds the
outline as goals. Later RTL changes need a reason from a report, a review or a
failing test.

Release 1.0 is commit cdd2828. Its hand-off views are built by `make views`
from the final database of `make signoff` and are not committed; the
integration notes describe them, what the top must provide, and what the views'
read-back gave, with release 1.0's figures. Later commits keep the release
buildable: a checkout of cdd2828 rebuilds it with `make signoff`. The signed-off
state is commit 38b7145 (`route-7`); the integration notes' clock, power and
read-back figures are still release 1.0's, and they still describe release
1.0's shift mode, in which signoff held `scan_en` at 1.

## Closed and open

Closed in `route-7`: every signoff check, in both modes at SS, TT and FF,
and every project check. Port skew and clock skew closed by the clock stage's
fourth change, which moves a late branch's pin above the tree builder's
latency-balancing delay buffer (`runs/cts-4.rst`): skew 96.7 -> 61.3 ps, port
skew 54.4 -> 25.1 ps. Slew closed by global route's design repair aiming 30%
under the limit, since routed wires ran about 1.3 times global route's
estimate on the worst nets: worst 334.5 -> 277.1 ps. `signoff/pending` is
empty.

`scan_en` at the functional period misses by 20.8 ps in route-7's ECO timing
and by 24.4 ps in OpenSTA on its hand-off views, at a flow bank's read-hold SE
pin. That timing is only the flow's aid to repair: the specification runs
shift and capture at 100 MHz, signoff holds `scan_en` at 0 in the functional
mode, and from commit 63d6d8f it leaves `scan_en` free in the shift mode, so
that signoff times its tree to every SE pin and clock gate at 10 ns at SS, TT
and FF. On the placed database `signoff run --early` passed the constraints
with that change (sdc, constrained and exceptions). On a clock stage's
database rebuilt from 6c93d62, with placement parasitics, `scan_en` must be stable at the pin from
358.8 ps before a `clk` edge to 324.8 ps after it at SS (`make views` writes
these windows as `frs_scan_enable_*.csv`); the routed figures await the
release run. Its hold into the 136 flops of chain 15 on `ring_clk` is not
checked, as for every path between the two clocks.

The ECO's new timing session ran on a routed database for the first time in
`route-9`: -43.4 ps of functional setup before its repair and +20.5 ps after
418 cells moved to SLVT. On the worst path (`dec_ready` into the merge) it
reads 3.52 ps worse than the former session on the same database and
extraction, all of it the register that the input delay counts from; every
cell and wire delay is equal (`runs/route-9.rst`). The comparison with
signoff's own report awaits a final database.

`make views-read` now also compares the GDS, read by KLayout with the kit's
layer map, with the LEF abstract: every pin shape by layer and position, every
label on a shape of its own pin, and the outline. It passed on a GDS streamed
from the floorplan's database (1,596 pin shapes, 1,536 labels) and failed
with one pin moved in the abstract; it has not yet run on a final GDS.

Mutants 107 and 108 of the `--seed 2` draw, which change the scan's count of
visits owed after a dropped write, are caught from commit 396e8c4 by
`same_flow`, which checks the scan schedule in every bank (control mutants
of that draw 85% -> 95%). The five changes that no port observes are listed
in the interface specification. `same_flow` grew by about 45% of its cycles,
and its gate-level runs have not been repeated on a final netlist.

The level is flat, so its sign-off timing, which `signoff` runs on the whole
layout, is also its flat timing. There is no partition whose views would have
to be timed against the top.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command that judges every check of `signoff/frs.toml`
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys
* Verilator, which `signoff` uses for the testbench
* Icarus Verilog, for the scan shift and four-state reset simulations
* rumur, for `make model` only (Debian package `rumur`)

Detailed routing is the memory peak of `make signoff`. It runs on
`ROUTE_THREADS`, 14 by default. `route-7` and `route-9` routed on 14 threads
and peaked at 44.8 GB, which left 2.7 GB of a 48 GB machine without swap
available at the lowest reading in `route-9`. `route-8` routed on 8 threads,
with the router at up to 41.5 GB. Both later runs matched route-7 in every
figure they reached (route-9: 37,828, 4,914, 3,386, 114 and 0 violations after
the five passes). Nothing else that needs memory should run beside it, and a
machine with less memory needs `ROUTE_THREADS=8`. `route-7`'s whole
`make signoff` took 2 h 32 min on a 15-core machine, detailed routing 1 h 14 min
of it. On `route-9`'s machine, of the same rate as `route-8`'s, the same
routing took 3 h 33 min on 14 threads (46 h 22 min of CPU against route-7's 15 h 15 min),
and 14 threads made its first pass 1.5 times as fast as 8. Stages are kept under content
stamps, so a run stopped after detailed routing goes on from its ECO stage.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and supply check and its run on a bad input, and the project's own sign-off scripts on their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow to that stage; each stage's database under `build/frs/STAGE/`, redone only when its inputs' content changes |
| `make signoff` | every stage, the hand-off views and their read-back, `signoff run signoff/frs.toml`, the IR map and the project's own checks |
| `make views` | hand-off views of the final database in `build/frs/views/` |
| `make views-read` | the views read back as the top reads them: the abstract with the technology LEF alone, the GDS with the kit's layer map against the abstract, the netlist flat at SS, TT and FF, and the SS, TT and FF models (late and early libraries) against the netlist port by port |
| `make own-checks` | scan shift simulation, four-state reset simulation, and the targets that `signoff` does not measure |
| `make timing STAGE=cts` | the flow's timing report of a saved stage |
| `make clock-arrivals STAGE=cts` | every `clk` register's clock arrival at SS with its leaf buffer and gate, and the branches ranked against the mean |
| `make picture STAGE=cts` | layout picture of a saved stage, without wires and vias, in `build/frs/STAGE/frs.png` |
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
