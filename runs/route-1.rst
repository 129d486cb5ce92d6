route-1: first full pass to GDS
===============================

``make final NUM_CORES=8 ROUTE_THREADS=12`` on the RTL of commit 21d332e with
the flow of commit dc789d7 (the route stage was run with the scripts of commit
7bea638, which are equal to dc789d7's for every stage up to routing), then
``signoff run signoff/frs.toml``, ``make views`` and ``make own-checks``. The
build folder started from synthesis, because the RTL had changed.

.. image:: route-1.png

Clock-gate enables
------------------

The RTL change that opened this run takes every clock-gate enable from a
register. In cts-1 the input register's and skid entry's gates were enabled
from ``desc_valid`` and the west pass-through gate from ``pt_in[576]``, and
missed setup by up to 106 ps because a gate's clock pin is reached well ahead
of its registers. The ingress gates are now enabled by the hold and the skid
entry's valid, and the west pass-through column is not gated at all (the east
column is gated by the registered valid). The bench, coverage and mutants were
run on the change before the flow (16 of 16 bench items, 99.7% lines and 99.3%
branches, 28 of 30 and 17 of 20 mutants).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - about 12 min on 8 threads
     - 31,914 um2 of cells after synthesis
   * - clock tree and repair
     - about 6 min
     - setup +0.3 ps and hold +10.0 ps with placement parasitics, 2,771 hold buffers
   * - global route and repair
     - about 13 min (8 of them pin access)
     - overflow 0 (M2 27.5%, M3 31.4%, M4 20.6%, M5 11.3%, M6 27.8%, M7 0.3%),
       setup +0.3 ps, hold +10.0 ps after 477 more hold buffers
   * - detailed route
     - 2 h 08 min on 12 threads, peak 43.8 GB
     - 0 violations after 8 passes, 874,578 um of wire, 1,029,571 vias
   * - ECO
     - about 4 min
     - extracted: setup -9.3 ps and hold -2.0 ps before; setup +1.2 ps after 26
       cells were moved to SLVT; hold unchanged
   * - finishing
     - about 14 min
     - 55% utilization with macros, GDS written

The detailed router's violations by pass were 37,260, 5,068, 3,498, 107, 4, 1,
1 and 0. The first two passes took 35 and 45 minutes, the third 30 and the
rest under 20 together. Memory grew through the first pass and stayed near
43 GB from the second on, so a swap file was added to the 48 GB machine while
the run went on.

ECO
---

The routed database missed setup by 9.3 ps on two endpoints and hold by 2.0 ps
(the flow's own timing on extracted parasitics, both corners). The first ECO
script repaired both with repair_timing (6 hold buffers, 218 threshold-voltage
swaps, 1 upsized cell), locked every other cell, rerouted the changed nets
incrementally with the old guides restored on the rest, and was tried on a
small routed block with 0 violations at the end. On this database its detailed
route stopped twice, about ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.flow_result\[20\]\[6\]$_DFFE_PP_/SE does not have access point

The same pin failed with 1,460 and then with 983 rerouted nets, so the cause is
that scan flop's SE pin in its new neighbourhood, not the count. repair_timing
restricted to its threshold-voltage move then crashed (segmentation fault) on
the read parasitics. The committed ECO therefore moves the cells of failing
setup paths to SLVT itself, which keeps every layout and wire, and reports the
hold misses without repairing them. The routed hold repair is open.

Sign-off
--------

``signoff run signoff/frs.toml`` (signoff 1.6d, 10 jobs, 32 minutes) on the
final database, with both modes at SS, TT and FF on extracted parasitics:

.. code-block:: text

   PASS  routing      0 router violations, no open or short
   PASS  drc          0 violations
   PASS  lvs          every pin and port on its net (metal traced, SRAMs by their LEF pins)
   PASS  power        53.7 mW at TT on the virus run, 17.5 us
   OPEN  ir           fail drop/VSS: 3.5703 % (at most 2.4), 25 mV at place12486 (202.608, 104.76)
   OPEN  slack        fail hold/func/FF: -0.00313 ns, 2 of 49164 endpoints miss
   OPEN  clocks       fail slew/func/TT: 129.95 ps (at most 60), 45 of 23540 pins over
   OPEN  electrical   fail slew/func/SS: 90 pins over; worst scan_out_buffer6/Y 0.3518 ns (at most 0.32)
   OPEN  gatesim      fail synth/test=ageing: fails from seed3: decision 105 differs between scan loads
   OPEN  structure    fail unread_input: 14 unread inputs not listed (desc_data[161:148])

Every other check passed: lock, design, bench, coverage, mutants, size,
equivalence, RTL match, crossings, placement, macros, grid, antenna, corners,
parasitics, SDC, constraints, exceptions, rebuilt and goals. The rows of
``signoff/pending`` that these passes made stale were removed, and the unread
length field was listed under ``[[allow]]`` with its reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - setup slack, SS / TT / FF (func)
     - +1.2 / +171.0 / +250.7 ps
   * - hold slack, SS / TT / FF (func)
     - -2.0 / +1.0 / -3.1 ps
   * - clock latency at SS, clock skew (signoff)
     - 408.5 ps, 122.6 ps
   * - placed cells, cell area, utilization
     - 94,997, 15,459 um2, 55.0%
   * - power at TT: total, SRAM, clock, leakage
     - 53.7, 21.3, 9.0, 1.6 mW
   * - static drop, VDD / VSS
     - 0.86% / 3.57% (24.99 mV)
   * - wire, vias
     - 874,579 um, 1,029,571

The VSS hotspot is ten 2 um tiles of one row under the south edge of a flow
bank near (202.6, 104.8) um, where a cluster of placement repair buffers sits
on the rail. Every other VSS tile stays under 12 mV (1.7%) and VDD under 0.86%.
How that rail segment reaches the straps was not analysed in this run.

The project's own checks (``make own-checks``) on the same database: the scan
shift simulation passed all 16 chains (1,560 or 1,561 registers on ``clk`` and
136 on ``ring_clk``), the four-state reset simulation found every control
output known after reset on the synthesised and the final netlist, and
utilization at the floorplan (52.4%), the outline (1.494:1) and the SLVT share
(3.8% of cells) met their targets. Clock skew at SS was 124.4 ps over 23,404
registers (5th to 95th percentile 69.8 ps, insertion 345.7 to 470.1 ps),
against 80 ps. The tree builder balances the 155 clock gates on a tree of
their own apart from the registers, which is the likely cause; it was not
changed in this run.

A second whole run (``signoff run signoff/frs.toml --record``, 8 jobs, 36
minutes) with the stale pending rows removed and the length field listed wrote
``runs/signoff.csv`` and ended with 24 checks passed, ``ir``, ``slack``,
``clocks`` and ``electrical`` open with the figures above, and ``gatesim``
failed only because its pending row had become stale: the bench change below
was made while that run went on, and gatesim passed under it.

.. code-block:: text

   SIGNOFF FAIL frs (not signed off): 24 passed; failed: gatesim; open: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

With the committed pending list (no gatesim row) that run would have ended
with 25 checks passed and the same four open; that whole run was not repeated.

Not run or not finished
-----------------------

* Hold repair in the routed database (DRT-1231 on
  ``u_merge.flow_result[20][6]``'s SE pin).
* The gate-level ageing run from random start seed 3 failed in this run. The
  same failure came from the RTL with Verilator's seed 3 and zero initial
  values (2 of 16 seeds failed), so it was neither the netlist nor the random
  start: only the bench's comparison between a first pass and a second pass
  after a flush failed, on bit 63 (the new flow's way held an expired or aged
  entry), while every decision matched the reference model. The first pass's
  rows still held expired entries from earlier steps of the run. The bench now
  flushes before the first pass as well; with that change the ageing run
  passed for seeds 1 to 16 on the RTL, and ``signoff run --only
  lock,design,bench,coverage,mutants,gatesim`` passed gatesim on both
  netlists (24 items, the 25th being the stale pending row), coverage at
  99.7% and 99.3%, and mutants at 28 of 30 and 16 of 20.
* The VSS rail under the flow bank's south edge, the clock pin slew at TT and
  the port slews, which need grid and tree changes and a new run.
* Hand-off views were built (``make views``, 11 files) but not read by a top.
