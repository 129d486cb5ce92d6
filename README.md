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

| Placement and clock tree, `route-3` | Static IR drop, `route-2` |
|---|---|
| ![Macros, cells, pass-through columns and pins after the clock tree of route-3, without wires](runs/route-3-cts.png) | ![IR drop map of route-2 at the power-virus power](runs/route-2-ir.png) |

The picture is drawn by `make picture STAGE=cts` without wires and vias, so
that the supply straps do not cover the cells.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| sustained rate | 1,000 descriptors per 1,000 cycles | 1,000 | signoff bench, `route-2` |
| latency without contention | at most 14 cycles | 13 | signoff bench, `route-2` |
| setup at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV, both modes | +10.4 ps (func), +772.7 ps (shift) | signoff slack, `route-2` |
| hold at SS and FF | 8 ps uncertainty | +9.5 ps at SS, +4.8 ps at FF (both modes) | signoff slack, `route-2` |
| clock skew | 80 ps | 115.5 ps over 23,404 registers (5th to 95th percentile 68.5 ps): **missed** | `make targets`, `route-2` |
| port registers near the mean clock | 30 ps | met | signoff clocks, `route-2` |
| clock pin slew at TT | 60 ps (signoff, ASAP7) | 144.59 ps on 1 of 23,540 pins: **missed** | signoff clocks, `route-2` |
| slew | 320 ps (SDC) | 329.5 and 327.7 ps on 2 pins at SS: **missed**; met at TT and FF | signoff electrical, `route-2` |
| SLVT share | at most 32% of cells | 3.8% | `make targets`, `route-2` |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um (1.494:1), 52.4% at the floorplan, 54.9% routed | `make targets`, signoff placement, `route-2` |
| placed instances | about 50,000 planned, 100,000 ceiling | 94,556 with six flow banks | signoff placement, `route-2` |
| static IR drop | 3% per rail at 1.25 times the virus power (2.4% at it) | VDD 0.93%, VSS 0.92% (estimate for the SRAM share) | signoff ir, `route-2` |
| power at TT on the virus run | none | 53.7 mW, 21.3 mW of it in the SRAMs (estimate) | signoff power, `route-2` |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations, 0 DRC violations, LVS clean | signoff routing, drc, lvs, `route-2` |
| scan | 16 chains, shift at 100 MHz | all 16 chains shift intact on the final netlist | `make scan-sim`, `route-2` |
| line and branch coverage | 90% | 99.7% and 99.3% | signoff coverage, `route-2` and CI |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (default draw); 27 of 30, 17 of 20 (`--seed 2`) | signoff mutants at commit 47a8dff |

`route-2` is recorded in `runs/route-2.rst`, the run before it in
`runs/route-1.rst`. Every figure of the table comes from signoff or from the
project's own checks in one `make signoff` from a clean checkout of commit
93e4207, on the final database with extracted parasitics. The SRAM timing views are typical only, so the paths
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

The block is not signed off, and release 1.0 has not been made. The last
complete run is `route-2`: one `make signoff` from a clean checkout of commit
93e4207 ran every stage from synthesis to GDS, the hand-off views,
`signoff run signoff/frs.toml`, the IR map and the project's own checks in
3 h 20 min. A second whole signoff run on its build ended `SIGNOFF OPEN` with
27 checks passed and the clock pin slew (one register) and slew (two pins)
open; the clock skew (an own check) was 115.5 ps against 80 ps. The targets
table gives its figures.

`route-4`, one `make signoff` from a clean checkout of commit 3a22857 on 8
routing threads, is meant as the release run (`runs/route-4.rst`).
It repeated route-3's stages exactly up to global route, with no overflow on
any layer. Its detailed route on 8 threads took 5 h 18 min and ended with no
violation after 8 passes. Its ECO stage, on its own extraction, took
functional setup from -18.5 to +1.8 ps with 66 SLVT cells and hold from -3.7
to +3.0 ps. The run was writing its hand-off views when this was written, so it has no
signoff verdict yet. The ECO repairs setup only to zero, so route-2's margin of
+10.4 ps is not kept. Its fixes for
route-2's clock pin slew and slew misses are in the flow but not yet measured
on a routed database; route-3's global route showed both cleared.

The clock skew stays open. Three changes have been made and measured against
it: clock-gate branches balanced against the register mean by BUFx4 delay
steps, leaf branches balanced the same way (both in the flow), and a
north-spine region for the ingress and hash registers (a `cts-3` trial, not
taken). `route-4`'s final database gives 96.7 ps at SS with extracted
parasitics (`make targets`; 5th to 95th percentile 62.3 ps), with six gate
branches about 60 ps late: the tree builder's own latency balancing put up to
four delay buffers on their feeds, and the project's balance only delays early
branches. `signoff/pending` lists it with that figure.

The ECO stage repairs setup by SLVT swaps with `scan_en` held at 0, as
signoff times the functional mode, and hold by moving cells one threshold
voltage up; both keep every wire. `scan_en` is timed by the flow at the
functional period without a multicycle path and does not close there (-1.6 ps
at the ring node's scan flops and 417 ps for the tree into the clock gates in
`route-3`); signoff holds it constant in both modes.

Mutants 107 and 108 of the `--seed 2` draw survive. Both change the scan's
count of visits owed after a dropped write, which a port sees only as a scan
issued a little sooner or one visit late under a sustained single-bank load;
no bench run catches them yet. The five changes that no port observes are
listed in the interface specification.

`make views` writes the hand-off views and `make views-read` reads them back
as the top would: the abstract with the kit's technology LEF alone, the
netlist flat at SS, TT and FF, and the SS Liberty model against the netlist
port group by port group. The read-back has so far run only on development
views from route-3's clock-tree database. There the model matched the block
within 1.2 ps except for hold at the outputs, where it is optimistic by up to
19.2 ps because Liberty holds one table per arc. The integration notes give
what was read, what each part gave and what has not been checked.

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
whole of `make signoff` takes about 8 hours.

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and supply check and its run on a bad input, and the project's own sign-off scripts on their bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow to that stage; each stage's database under `build/frs/STAGE/`, redone only when its inputs' content changes |
| `make signoff` | every stage, the hand-off views and their read-back, `signoff run signoff/frs.toml`, the IR map and the project's own checks |
| `make views` | hand-off views of the final database in `build/frs/views/` |
| `make views-read` | the views read back as the top reads them: the abstract with the technology LEF alone, the netlist flat at SS, TT and FF, and the SS model against the netlist port by port |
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
