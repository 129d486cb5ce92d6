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

Release 1.0 is made from commit cdd2828 and its run `route-6`. **The block is
not signed off**: its `make signoff` ends `SIGNOFF OPEN` with two signoff
items of the open list below unmet, `signoff run --release` ends
`SIGNOFF FAIL` on the same two, and the clock skew misses the project's own
check. The chip top must allow for them, as the integration notes say.

| Final layout, `route-6` | Static IR drop, `route-6` |
|---|---|
| ![Macros, placed cells, pass-through columns and pins of route-6's final database, without wires, vias and fill](runs/route-6.png) | ![IR drop map of route-6 at the power-virus power](runs/route-6-ir.png) |

The layout picture is drawn by `make picture STAGE=final` without wires, vias
and fill cells, so that the supply straps do not cover the placement.

## Targets and results

Every figure comes from `route-6`, one `make signoff` in a clean checkout of
commit cdd2828, on the final database with extracted parasitics
(`runs/release-1.0.rst`).

| Target | Specification | Result |
|---|---|---|
| sustained rate | 1,000 descriptors per 1,000 cycles | 1,000 (signoff bench) |
| latency without contention | at most 14 cycles | 13 (signoff bench) |
| setup at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV, both modes | +19.1 ps (func), +730.7 ps (shift) |
| hold at SS, TT and FF | 8 ps uncertainty | +11.9 ps at SS, +10.3 ps at TT, +5.5 ps at FF (both modes) |
| clock skew | 80 ps | 96.7 ps over 23,404 registers (5th to 95th percentile 62.8 ps): **missed** (`make targets`) |
| port registers near the mean clock | 50 ps (signoff) | 54.4 ps on 2 of 1,776 port registers: **missed** |
| clock pin slew at TT | 60 ps (signoff, ASAP7) | 53.8 ps |
| slew | 320 ps (library) | 42 pins over at SS, worst 334.5 ps (361.1 ps at FF): **missed** |
| SLVT share | at most 32% of cells | 4.5% (`make targets`) |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um (1.494:1), 52.4% at the floorplan, 55.3% routed |
| placed instances | about 50,000 planned, 100,000 ceiling | 96,543 with six flow banks |
| static IR drop | 3% per rail at 1.25 times the virus power (2.4% at it) | 1.06% (7.4 mV), estimate for the SRAM share |
| power at TT on the virus run | none | 55.0 mW, 21.3 mW of it in the SRAMs (estimate) |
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
read-back gave. Later commits keep the release buildable: a checkout of
cdd2828 rebuilds it with `make signoff`.

## Closed and open

Closed in the release run: setup and hold in both modes at SS, TT and FF,
clock pin slew (route-2's one register at 144.59 ps is now at most 53.8 ps at
TT), static IR drop, DRC, LVS, equivalence, the testbench, coverage, mutants
and gate-level simulation, the scan chains and the reset simulation. The
`scan_en` tree is timed by the flow at the functional period without a
multicycle path. It closes in the ECO's own timing (+5.9 ps) and misses by
1.5 ps in OpenSTA on the hand-off views, while signoff holds `scan_en`
constant in both modes.

Open, each in `signoff/pending` with its cause:

* Port skew. Two port registers of flow bank 0's read branch arrive
  54.4 ps after the register mean at SS, against 50 ps.
* Slew. Six placement-repair nets with 53 to 122 loads on SRAM write-data
  gates reach 334.5 ps at their far pins at SS against 320 ps. Their routed
  wires are about 1.3 times global route's estimate.
* Clock skew (the project's own check). The spread of `clk` arrivals is
  96.7 ps at SS against the specification's 80 ps.

Port skew and clock skew have one cause: the tree builder's latency balancing
put BUFx8 delay buffers on the feeds of six gate branches that then arrived
about 60 ps late, and the project's balance only delays early branches. Three
changes before it (gate balance, leaf balance, a north-spine region) missed.
A fourth, after the release, moves late branches above those delay buffers in
the clock stage and gave 58.6 ps at global route on the release's placement
(`runs/cts-4.rst`); it has not been detailed-routed. A slew repair on the
routed database that splits the six nets behind new buffers stopped the
incremental router at DRT-1231 on an untouched `scan_en` pin; with that net's
wires taken out as well, a second try stopped at the same error on another
untouched `scan_en` pin, and the step is not in the flow (`runs/route-5.rst`).

Mutants 107 and 108 of the `--seed 2` draw survive. Both change the scan's
count of visits owed after a dropped write, which a port sees only as a scan
issued a little sooner or one visit late under a sustained single-bank load;
no bench run catches them yet. The five changes that no port observes are
listed in the interface specification.

The main branch after cdd2828 has the fourth clock-stage change, so its
`make signoff` rebuilds from the clock stage and differs from the release.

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
`ROUTE_THREADS`, 8 by default. On 8 threads `route-4` held 39.6 GB in its
first pass and 42.4 GB in its second, which leaves about 5 GB of a 48 GB
machine without swap; 12 threads held 43.6 GB in `route-2`, with swap. Nothing
else that needs memory should run beside it. On 8 threads detailed routing
took 5 h 18 min in `route-4`, and the stages before it 1 h 21 min, so the
whole of `make signoff` takes about 8 hours. Stages are kept under content
stamps, so a run stopped after detailed routing goes on from its ECO stage.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and supply check and its run on a bad input, and the project's own sign-off scripts on their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow to that stage; each stage's database under `build/frs/STAGE/`, redone only when its inputs' content changes |
| `make signoff` | every stage, the hand-off views and their read-back, `signoff run signoff/frs.toml`, the IR map and the project's own checks |
| `make views` | hand-off views of the final database in `build/frs/views/` |
| `make views-read` | the views read back as the top reads them: the abstract with the technology LEF alone, the netlist flat at SS, TT and FF, and the SS model (late and early libraries) against the netlist port by port |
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
