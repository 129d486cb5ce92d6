route-7: SIGNOFF PASS from a clean checkout
===========================================

One ``make signoff THREADS=8 ROUTE_THREADS=14`` in a fresh clone of commit
d091d08, in an empty build folder with an empty ``HOME``, started at 11:35 and
ended at 14:07 (2 h 32 min). A 24 GB swap file was added to the machine as a
guard for the 14 routing threads; it showed 0 B used at both readings, in the
first routing pass and after the peak.
Its only failures were stale rows of the open list::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row frs:electrical:slew/*: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row frs:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL frs (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults
    PASS  clock skew of clk at SS 61.3 ps, the spread of arrivals at 23404 registers (at most 80)

Commit 38b7145 removed the three open rows (port skew, slew, clock skew), let
the read-back compare the TT and FF models too, and made the IR map write a
note beside its figures. ``make signoff`` in the same clone, pulled to
38b7145, found every stage and view up to date by content and ran the
read-back, signoff, the IR map and the own checks again (32 min)::

    views-read PASS
    SIGNOFF PASS frs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    scan shift PASS: 16 of 16 chains intact
    reset X check PASS: 4 of 4 control outputs known after reset, 400 idle cycles
    PASS  SLVT share 4.6% of 96261 cells, 3.4% of their area (at most 32%)
    PASS  clock skew of clk at SS 61.3 ps, the spread of arrivals at 23404 registers (at most 80)
          insertion delay of clk at SS 389.3 to 450.6 ps, mean 414.1
          5th to 95th percentile 396.2 to 434.1 ps, 37.9 ps apart
    targets PASS

The stages were built once, at d091d08; 38b7145 changes no stage input.
``lock`` is not applicable in a clone without the locked limits beside it;
the committed ``signoff/frs.limits.toml`` was compared byte for byte with the
locked copy (equal); ``signoff lock`` was not run.

What changed against route-4 to route-6
---------------------------------------

* Clock stage (bd6c15c, ``runs/cts-4.rst``): a late gate or leaf branch has its
  pin moved above the nearest delay buffer of the tree builder's latency
  balancing. Skew 96.7 -> 61.3 ps; port skew 54.4 -> 25.1 ps.
* Route stage (d091d08): global route's design repair aims 30% under the slew
  limit instead of 20%. It found 276 slew violations and inserted 160 buffers
  in 185 nets. Worst slew 334.5 -> 277.1 ps at SS (276.0 ps at FF), 0 pins over.

A first try at the slew, a fanout limit of 32 in placement repair (12c0b65),
was stopped at the route stage: placement repair fixed 969 fanout violations
with 1,868 buffers, and the clock stage's repair began at -705.3 ps on the
``scan_en`` tree and ended at -130.3 ps over 4,530 endpoints, D pins among
them (route-4: -29.6 ps). It was withdrawn in d091d08.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 8 min
     - 
   * - clock tree and repair
     - 10 min
     - setup -32.6 ps (``scan_en`` free; a clock gate's SE pin), hold +7.7 ps,
       2,561 hold buffers
   * - global route and repair
     - 12 min
     - overflow 0, 1,054,636 um; 160 slew buffers; setup -10.5 ps (``scan_en``
       free), hold +10.0 ps with 341 hold buffers
   * - detailed route, 14 threads
     - 1 h 14 min (4,413 s), 15 h 15 min of CPU
     - 0 violations after 5 passes (37,828, 4,914, 3,386, 114, 0); peak
       44.76 GB in the second pass
   * - ECO
     - 3 min
     - functional setup -39.9 -> +20.5 ps with 410 cells to SLVT, hold
       +5.3 ps after 12 cells one threshold up; with ``scan_en`` free -20.8 ps
   * - final, views, read-back, signoff, IR map, own checks
     - 46 min
     - 

This machine ran the stages about twice as fast as route-4's (detailed route
on 8 threads there: 5 h 18 min, 40 h 52 min of CPU).

Signoff figures (38b7145 on route-7's build)
--------------------------------------------

* Setup at SS: +20.5 ps (func), ``u_control.desc_ready`` to flow bank 5's
  scan count ``owed[5]``; +785.1 ps (shift). TT +141.7 ps, FF +201.6 ps.
* Hold: +17.0 ps at SS, +10.3 ps at TT, +5.9 ps at FF
  (``u_merge.out_word[1][17]`` to ``out_word[1][11]``/SI).
* Port skew: 25.1 ps on ``clk`` (``u_passthrough.east_valid``), 0 of 1,776
  port registers over 50 ps. Clock pin slew at TT 53.2 ps.
* Slew: worst 277.1 ps at SS, 267.8 at TT, 276.0 at FF; 0 pins over 320 ps.
* IR drop on the virus run: 1.08% (7.54 mV) VDD, 0.84% (5.85 mV) VSS.
  Power 54.7 mW at TT, 21.3 mW of it the SRAMs' estimate.
* DRC, LVS, routing, equivalence, bench, coverage, mutants, gate-level
  simulation: pass. The record check passed against ``runs/signoff.csv``.

Read-back at 38b7145: the abstract, the flat netlist at SS, TT and FF, and the
model against the block at SS, TT and FF, within 1.45, 1.48 and 1.44 ps at
every port group.

``scan_en`` at the functional period
------------------------------------

Signoff holds ``scan_en`` at 0 in the functional mode. Timed free at 1 ns, its
tree misses: -20.8 ps in the ECO's timing, and -24.4 ps in OpenSTA on the
hand-off views at SS (``scan_en`` to ``g_flow_bank[4].u_bank.u_port.u_read_hold.q[201]``/SE;
route-6: -1.5 ps). With ``scan_en`` at 0 the same session gives +20.5 ps, as
signoff does. Why the tree is slower than route-6's was not traced.

Pictures: ``runs/route-7.png`` (``make picture STAGE=final``) and
``runs/route-7-ir.png`` (the IR map).
