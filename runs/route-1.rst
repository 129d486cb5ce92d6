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

@SIGNOFF@

Not run or not finished
-----------------------

@OPEN@
