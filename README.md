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

![Placed design, run place-1](runs/place-1.png)

## Targets and results

| Target | Specification | Result | Run and commit |
|---|---|---|---|
| sustained rate | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload`, 2b50ca7 |
| latency without contention | at most 14 cycles | 13 | bench `test=latency`, 2b50ca7 |
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | register paths +46 ps, whole design -243 ps at placement | `place-1`, 29c8304 |
| hold at SS and FF | 8 ps uncertainty | not measured after a clock tree | open |
| clock skew | 80 ps | no clock tree yet | open |
| SLVT share | at most 32% of cells | 3.3% at placement | `place-1`, 29c8304 |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um die, 52.0% at the floorplan | `synth-1`, 29c8304 |
| placed instances | about 50,000 planned, 100,000 ceiling | 95,914 | `place-1`, 29c8304 |
| static IR drop | 3% at 1.25 times the virus power | not run | open |
| routing layers | signals M1 to M7, power M8 and M9 | global route on M2 to M7, overflow 0 | `place-1`, 29c8304 |
| line and branch coverage | 90% | 99.7% and 99.3% | signoff coverage, 2b50ca7 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | signoff mutants, 2b50ca7 |

The block is not signed off. The RTL, the testbench, the constraints of both
modes and the flow through placement are in place; the clock tree, routing,
GDS, power and IR drop are the next work, and every check that `signoff` has
not passed yet stands in `signoff/pending` with its figure.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command that judges every check of `signoff/frs.toml`
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys
* Verilator, which `signoff` uses for the testbench
* rumur, for `make model` only (Debian package `rumur`)

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: signoff lock, design, bench and mutants, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan with grid and pins, placement; each stage's database under `build/frs/STAGE/` |
| `make model` | the Murphi models of the ring handshake and the flow bank pipeline |
| `signoff run signoff/frs.toml` | every sign-off check |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, review table, models, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models and their make fragment |
| `constraints/` | SDC of the modes `func` and `shift`, by clock and interface |
| `flow/` | flow settings and scripts by stage |
| `signoff/` | signoff configuration, locked limits and open items |
| `runs/` | run table and records |
| `tests/` | floorplan check, its cases and the CI script |
