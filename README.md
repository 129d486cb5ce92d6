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

**Release 1.3 is signed off** (tag `frs-1.3`, `runs/release-1.3.rst`). It
is release 1.2's design with two changes in the RTL, laid out together in a
new run of the flow from synthesis. A lookup that closes a TCP flow frees its
way (interface specification, "Closing flows"), and `desc_ready`, `dec_valid`
and `ring_out_valid` are gated by their domain's synchronized reset, so that
no descriptor is accepted, no decision offered and no ring message sent at
the first edge at which the domain is in reset (interface specification,
"Resets"). `make final` ran on f1dc41e's sources, from synthesis on. Its
first `make signoff RELEASE=1` (410ec1d) failed one check: one clock pin,
`u_ingress.input_data[8]$_DFF_P_/CLK`, had a slew of 60.128 ps at TT against
60 ps. The ECO stage's clock slew repair (8b57e6d) gave that pin's leaf
driver an SLVT flavour of the same size, which keeps every wire, and took the
slew to 57.541 ps. In the same build folder the ECO and final stages ran
again, and `make signoff RELEASE=1` at e6b1b37 gave `SIGNOFF PASS frs: 30
passed`, with the views' read-back and every project check passing.

The closing-flow rule was first made as a metal-only change on release 1.2's
final database. Its mapping onto spare cells passed `equiv`, `rtl` and
`frozen` on the placed database, but its routing on the final database did not
finish (`runs/release-1.3.rst`). Its patches, scripts and make fragment stay
in `eco/`, outside the build and CI, and run at commit fe548a9.

Release 1.2 (commit 8247508, tag `frs-1.2`, `runs/release-1.2.rst`) is the
spare-cell layout (111 groups of spare cells for metal-only changes, a group
at each way of every flow bank's compare stage) with the shift mode's hold
check of `scan_en` into chain 15. It was signed off the same way, with
`SIGNOFF PASS frs: 30 passed` with `--release`, its final database equal to
the committed digest `runs/release-1.2.digest`; its worst slew of 296.7 ps
at SS missed the release's own 290 ps margin (limit 320 ps). Release 1.1
(commit 5b631b4, tag `frs-1.1`, `runs/release-1.1.rst`) was signed off the
same way. Release 1.0 (commit cdd2828, tag `frs-1.0`, run `route-6`) was not
signed off (`runs/release-1.0.rst`).

| Final layout, release 1.3, spare groups outlined | Static IR drop, release 1.3 |
|---|---|
| ![Macros, placed cells, pass-through columns, pins and the 112 spare groups of release 1.3's final database, without wires, vias and fill](runs/release-1.3.png) | ![IR drop map of release 1.3 at the power-virus power](runs/release-1.3-ir.png) |

The layout picture is drawn by `make picture STAGE=final` without wires, vias
and fill cells, so that the supply straps do not cover the placement, and
outlines each spare group in magenta.

## Targets and results

Every figure of release 1.3 comes from its `make signoff RELEASE=1` at
e6b1b37, on the final database with extracted parasitics
(`runs/release-1.3.rst`); release 1.2's is beside it (`runs/release-1.2.rst`).

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| sustained rate | one descriptor per cycle, uniform keys, `dec_ready` high, ageing on | 1,000 per 1,000 cycles (signoff bench, `workload`) | 1,000 |
| latency without contention | at most 14 cycles | 13 (signoff bench) | 13 |
| setup at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV, both modes | +18.9 ps (func), +760.2 ps (shift) | +23.8, +791.8 ps |
| hold at SS, TT and FF | 8 ps uncertainty | +15.2 ps at SS, +10.3 ps at TT, +5.3 ps at FF (both modes) | +19.3, +9.8, +6.1 ps |
| clock skew | 80 ps | 67.7 ps over 23,404 registers (`make targets`) | 64.2 ps |
| port registers near the mean clock | 50 ps (signoff) | 26.5 ps at SS (24.9 ps TT, 27.3 ps FF), 0 of 1,777 over | 29.3, 31.9, 33.8 ps |
| clock pin slew at TT | 60 ps (signoff, ASAP7) | 57.541 ps, 0 of 23,540 pins over, after the ECO stage's clock slew repair | 51.9 ps |
| slew | 320 ps (library) | 0 pins over, worst 289.8 ps at SS (284.4 ps at FF) | 296.7, 300.7 ps |
| SLVT share | at most 32% of cells | 3.4% (`make targets`), 3,351 of 98,216 cells; the ECO stage's count of 6,753 includes 3,402 SLVT decap and filler cells | 4.3%, 8,471 cells in the ECO stage's count |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um (1.494:1), 52.4% at the floorplan, 55.7% routed | same, 55.6% routed |
| placed instances | about 50,000 planned, 100,000 ceiling | 98,216 with six flow banks, 1,752 of them spares | 97,948 |
| static IR drop | 3% per rail at 1.25 times the virus power (2.4% at it) | 0.87% (6.07 mV) VDD, 1.08% (7.59 mV) VSS, estimate for the SRAM share | 1.05%, 0.83% |
| power at TT on the virus run | none | 54.69 mW, 21.29 mW of it in the SRAMs (estimate) | 54.71 mW |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations, 0 DRC violations, LVS clean | met |
| scan | 16 chains, shift at 100 MHz | all 16 chains shift intact on the final netlist (`make scan-sim`) | same |
| line and branch coverage | 90% | 99.7% and 99.3% | same |
| mutants | 26 of 30, 14 of 20 in control | 100% and 95% (default draw) | same |
| hand-off views | read back as the top reads them | `make views-read` passed | passed |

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
failing test. Release 1.3's two changes are c142248 (the closing-flow rule,
with its bench cases in `runs/closing-bench.rst`) and f1dc41e (the reset
gating, whose bench case in `core_reset` fails on the RTL before it).

Release 1.3 is tag `frs-1.3`: it was signed off at e6b1b37, and the tagged
commit adds to it only its record, the renewed digest and the documents.
Its build ran in one build folder, the ECO and final stages twice; a clean
checkout of the tag has not been built to the final database.
Release 1.2 is commit 8247508 (tag `frs-1.2`), release 1.1 commit 5b631b4
(tag `frs-1.1`). The hand-off views are built
by `make views` from the final database of `make signoff` and are not
committed. The integration notes describe them, what the top must provide and
what the views' read-back gave. A checkout of 8247508 rebuilds release 1.2
with `make signoff`, and of 5b631b4 release 1.1. Release 1.0 is commit
cdd2828 (tag `frs-1.0`); what release 1.1 closed of its open items is listed
in `runs/release-1.0.rst`.

## Closed and open

Closed in release 1.3: every signoff check, in both modes at SS, TT and FF,
with `--release`, and every project check, including the read-back of the
views; `signoff/pending` is empty. The worst slew (289.8 ps at SS) is back
under the 290 ps margin that release 1.2 missed. The clock pin slew at TT,
60.128 ps on one ingress register in the first release run, was closed by the
ECO stage's clock slew repair (57.541 ps). Open in release 1.3: the setup
margin (+18.9 ps) is 4.9 ps under release 1.2's and the clock skew (67.7 ps)
3.5 ps over it, neither over a limit.

Closed in release 1.2: every signoff check, in both modes at SS, TT and FF,
with `--release`, and every project check, including the read-back of the
views. Open in release 1.2: the worst slew of 296.7 ps at SS misses the
release's own 290 ps margin (the limit is 320 ps) on one 122-load select net,
which needs a base-layer change; the routing-time causes read in its record
are left for a later layout.

Closed in release 1.1: every signoff check, in both modes at SS, TT and FF,
with `--release`, and every project check. Port skew and clock skew were
closed by the clock stage's fourth change (`runs/cts-4.rst`), and slew by
global route's design repair aiming 30% under the limit (`runs/route-7.rst`).
`signoff/pending` is empty.

In the shift mode signoff times `scan_en` from commit 63d6d8f, with its input
delay on `clk`, into every SE pin and clock gate at 10 ns at SS, TT and FF:
shift setup is +785.1 ps at SS. On release 1.1's views `scan_en` must be
stable at the SE pins from 388.7 ps before a `clk` edge to 284.0 ps after it at SS
(`frs_scan_enable_*.csv`). Timed at the functional period, which is only the
flow's aid to repair, it misses by 24.4 ps in OpenSTA on the views. Release
1.1 does not check its hold into the 136 flops of chain 15 on `ring_clk`. From
b45b80d the two clocks are taken in phase in the shift mode and that hold is
timed. On release 1.1's final database it reads +391.3, +288.6 and +233.6 ps at
SS, TT and FF (OpenSTA with signoff's extraction, `runs/release-1.2.rst`), so no
repair is needed. Release 1.2's signoff times it in the shift mode, whose
worst hold is +19.3, +9.8 and +6.1 ps at SS, TT and FF.

The ECO's timing session reads the committed SDC on the extracted layout
(63d6d8f). On release 1.1's final database with signoff's extraction it reads
+20.50 ps on the worst functional path, where signoff reads +20.504 ps on the
same path (`runs/release-1.1.rst`). The GDS is compared with the abstract in
`make views-read` and passed on the release GDS (1,596 pin shapes, 1,536
labels).

Mutants 107 and 108 of the `--seed 2` draw are caught by `same_flow` from
396e8c4, and the gate-level runs of the longer `same_flow` passed inside
release 1.1's signoff (gatesim, 24 of 24).

Spare cells (from 3335990) are derived in the design specification and listed
by `make spares`. In `route-10` they were placed as derived (99 groups, 1,485
cells, 1.7% of the cells, every register of the changing units within 20.2 um
of a group against the 25 um reach), placement repair was unchanged, and at
global route overflow was 0 and functional setup -2.1 ps against route-9's
-0.5 ps before routing. The closing-flow change puts one gate into each
merged valid and state bit of the flow banks' read-modify-write loop. Its
slack there was 94.3 ps at worst on release 1.1's final database (`make
merge-slack`), which leaves room for one gate and a detour of 22 um at the
ECO's 18 ps margin, so it is planned in spares. The compare-stage groups add
12 groups and 252 cells, and release 1.2's placement has 111 groups and 1,737
cells. A whole `make signoff` takes about 7.5 h on this kind of machine, more
than one session.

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
| `bash tests/ci.sh` | the test command: signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan, supply, spare and name check and its runs on three bad inputs, the layout digest on a moved cell, and the project's own sign-off scripts on their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow to that stage; each stage's database under `build/frs/STAGE/`, redone only when its inputs' content changes |
| `make signoff` | every stage, the hand-off views and their read-back, `signoff run signoff/frs.toml`, the IR map and the project's own checks; with `RELEASE=1` the sign-off step takes the release verdict (`--release`) |
| `make views` | hand-off views of the final database in `build/frs/views/` |
| `make views-read` | the views read back as the top reads them: the abstract with the technology LEF alone, the GDS with the kit's layer map against the abstract, the netlist flat at SS, TT and FF, and the SS, TT and FF models (late and early libraries) against the netlist port by port |
| `make own-checks` | scan shift simulation, four-state reset simulation, the targets that `signoff` does not measure, and the floorplan, scan and spare check on the final database |
| `make timing STAGE=cts` | the flow's timing report of a saved stage |
| `make clock-arrivals STAGE=cts` | every `clk` register's clock arrival at SS with its leaf buffer and gate, and the branches ranked against the mean |
| `make picture STAGE=cts` | layout picture of a saved stage, without wires and vias, spare groups outlined, in `build/frs/STAGE/frs.png` |
| `make spares` | every spare cell of the final database by group, type and location, in `build/frs/final/spares.csv`, and each compare-stage group's detour to its merged bits |
| `make merge-slack` | setup slack at SS into each flow bank's write-data gates of the merged valid and state bits, on the hand-off views |
| `make digest`, `make digest-check DIGEST=FILE` | write the final database's layout digest, or check the database against one |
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
| `eco/` | patches, scripts and make fragment of the closing-flow rule as a metal-only change on release 1.2's final database, outside the build and CI; they run at commit fe548a9 |
