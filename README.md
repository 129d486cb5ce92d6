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

![Placed design, run place-2](runs/place-2.png)

## Targets and results

| Target | Specification | Result | Run and commit |
|---|---|---|---|
| sustained rate | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload`, signoff bench check, 5f90e42 |
| latency without contention | at most 14 cycles | 13 | bench `test=latency`, 5f90e42 |
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | setup WNS +7.5 ps, TNS 0 at placement (ideal clocks) | `place-2`, 5f90e42 |
| hold at SS and FF | 8 ps uncertainty | +9.8 ps after a trial tree and hold repair (placement parasitics) | `cts-1`, trial |
| clock skew | 80 ps | trial tree: register arrivals 436 to 534 ps (5th to 95th percentile), not yet judged by signoff | `cts-1`, trial |
| SLVT share | at most 32% of cells | 2.9% at placement | `place-2`, 5f90e42 |
| outline | about 3:2, 52% starting utilization | 313.902 x 210.06 um die, 52.6% at the floorplan | `synth-1`, `place-2` |
| placed instances | about 50,000 planned, 100,000 ceiling | 95,534 with six flow banks | `place-2`, 5f90e42 |
| static IR drop | 3% per rail at 1.25 times the virus power | not run | open |
| routing layers | signals M1 to M7, power M8 and M9 | trial global route on M2 to M7, overflow 0 | `place-2`, 5f90e42 |
| line and branch coverage | 90% | 99.7% and 99.3% | signoff coverage in CI, 5f90e42 and 293ce4e |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 17 of 20 (85%) | signoff mutants in CI, 5f90e42 |

The figures of the placed design are at the slow corner with ideal clocks and
placement parasitics, from the flow's own timing report, not from signoff.
Six flow banks were built, the count in the accepted range (6 to 10) that comes
nearest the planned instance count (`runs/synth-1.rst`). The planned 50,000
instances were low by about half, because every ASAP7 flop has only a QN
output and brings an inverter, and the queue multiplexers and key compares are
larger than estimated.

The block is not signed off. The RTL, the testbench, the constraints of both
modes and the flow through placement are in place. A trial clock tree met hold
and left clock-gate enables driven from ports 106 ps short of setup
(`runs/cts-1.rst`); routing, GDS, power and IR drop are the next work, and
every check that `signoff` has not passed yet stands in `signoff/pending` with
its figure.

## Tools

The project needs these installed tools:

* `signoff`, the sign-off command that judges every check of `signoff/frs.toml`
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys
* Verilator, which `signoff` uses for the testbench
* rumur, for `make model` only (Debian package `rumur`)

## Use

| Command | What it does |
|---|---|
| `bash tests/ci.sh` | the test command: signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan, scan and supply check with its run on a bad input |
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
