route-2: make signoff from a clean checkout
===========================================

``make signoff THREADS=8`` (``ROUTE_THREADS`` at its default of 12) in a fresh
clone of commit 93e4207, with an empty build folder and an empty ``HOME``. The
command ran every stage from synthesis, the hand-off views, ``signoff run
signoff/frs.toml``, the IR map and the project's own checks in 3 h 20 min
(06:29 to 09:49), and exited with status 2 because the block is not signed
off. The RTL is the frozen RTL of commit 21d332e.

.. image:: route-2.png

What changed since route-1
--------------------------

Each change was judged on route-1's databases before this run; none was tried
on a routed database of its own before this run.

* Clock pins (``flow/frs/clock_repair.tcl``). Route-1's 45 clock pins over
  60 ps at TT had two causes, read off route-1's final database with
  signoff's typical parasitics. (1) Each SRAM's clock pin (25 fF) hung on the
  leaf net of the nearest clock gate's clock, often tens of microns away, and
  slowed the gates on that net to 114 to 135 ps. Each SRAM clock pin now has
  its own BUFx12 beside the pin. (2) For gated clocks of fewer than about 200
  registers the tree builder made no sink clusters (``Leaf buffers 0`` in its
  log), so the last H-tree buffer stood 50 to 80 um from its registers, which
  saw 60 to 92 ps. A buffer that drives only sinks is now moved to their
  centre (55 buffers moved in this run). A clock-tree trial of both changes on
  route-1's placed database, timed with placement parasitics at TT, counted 3
  clock pins over 60 ps against 75 for route-1's tree timed the same way, and
  2,425 hold buffers against 2,771; smaller sink clusters
  (``-sink_clustering_size 10 -sink_clustering_max_diameter 30``) were tried
  first and changed nothing for those nets.
* Power grid (``flow/frs/pdn.tcl``). Route-1's VSS hot spot was the rail at
  y = 104.76 um, the top edge of the last row under flow bank 5: the core's M5
  straps stopped at y = 104.34 um, at the 1.08 um halo of the SRAM grid, so
  that rail had no via stack under the bank's 33 um width and was fed only
  from its ends. The SRAM grids now keep the core grid 0.54 um from the
  macros' top and bottom edges; a trial floorplan showed the VIA23 to VIA45
  stacks on that rail at x = 201.12 and 206.52 um.
* Slew (``flow/config.mk``). Repair aims 20% under the 320 ps limit
  (``SLEW_MARGIN = 20``). It found 170 slew violations at placement and 89 at
  global route in this run, and inserted 220 and 33 buffers.
* Hold (``flow/frs/eco.tcl``). The ECO moves the cells of failing hold paths
  one threshold voltage up (SLVT to LVT, LVT to RVT), which keeps every wire,
  where the cell keeps 50 ps of setup slack, until hold has 3 ps. On route-1's
  routed database this took hold from -2.0 to +3.0 ps with 19 cells, setup
  unchanged at +1.2 ps. Both route-1 misses were scan shift paths (QN straight
  into the next SI) between clock branches 65 to 85 ps apart.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 10 min
     - 220 slew repair buffers at placement
   * - clock tree and repair
     - 4 min 28 s
     - 55 leaf buffers moved, 11 SRAM clock buffers, 2,581 hold buffers;
       setup -0.0 ps and hold +10.0 ps with placement parasitics
   * - global route and repair
     - 11 min 48 s
     - overflow 0 (M2 27.5%, M3 31.6%, M4 20.9%, M5 11.1%, M6 27.6%,
       M7 0.3%), 89 slew violations repaired, 344 more hold buffers
   * - detailed route
     - 1 h 50 min of routing in a 1 h 56 min stage on 12 threads, peak 43.6 GB
     - 0 violations after 6 passes (37,899, 4,786, 3,343, 106, 4, 0)
   * - ECO
     - about 4 min
     - extracted: setup -28.2 ps and hold +2.2 ps before; setup +10.4 ps
       after 60 cells to SLVT, hold +3.7 ps after 3 cells one threshold up
   * - finishing, views, signoff, IR map, own checks
     - about 50 min (signoff 34 min of it)
     - GDS, 11 view files, verdict below

Sign-off
--------

``signoff run signoff/frs.toml -j 8`` inside ``make signoff`` (signoff 1.6d,
both modes at SS, TT and FF on extracted parasitics):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        53.71 mW on the run test=virus, mode func, corner TT
   FAIL  ir           drop/VDD pass 0.92829 % (at most 2.4); drop/VSS pass 0.91986 %
                      fail pending/*: nothing fails under the pending row frs:ir: remove the row
   FAIL  slack        36 of 37 items passed
                      fail pending/*: nothing fails under the pending row frs:slack: remove the row
   OPEN  clocks       fail slew/func/TT: 144.59 ps (at most 60), u_hash.stage2[14]$_DFF_P_/CLK; 1 of 23540 pins over
   OPEN  electrical   fail slew/func/SS: 2 pins over; worst _118526_/A 0.3295 ns (at most 0.32), _118529_/A 0.3277 ns
   SIGNOFF FAIL frs (not signed off): 26 passed; failed: ir, slack; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults

IR drop and slack failed only on their pending rows, which this run made
stale; the rows were removed. Every other check passed: lock, rebuilt, size,
placement, structure, design, grid, bench, crossings, coverage, equivalence,
LVS, parasitics, corners, macros, power, gatesim, routing, RTL match,
exceptions, constraints, SDC, mutants, DRC, goals and record.

A second whole run on the same build with the new pending list (commit
5e92b00, ``signoff run signoff/frs.toml --record -j 8``, about 33 minutes) wrote
``runs/signoff.csv`` and ended open, with the same figures:

.. code-block:: text

   SIGNOFF OPEN frs (not signed off): 27 passed; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - setup slack, SS / TT / FF (func)
     - +1.2 / +171.0 / +250.7 ps
     - +10.4 / +165.7 / +244.7 ps
   * - hold slack, SS / TT / FF (func)
     - -2.0 / +1.0 / -3.1 ps
     - +9.5 / +10.1 / +4.8 ps
   * - clock pins over 60 ps at TT
     - 45, worst 129.95 ps
     - 1, 144.59 ps
   * - pins over the 320 ps slew limit, SS / TT / FF
     - 90 / 49 / 60
     - 2 / 0 / 0
   * - static drop, VDD / VSS
     - 0.86% / 3.57%
     - 0.93% / 0.92% (6.50 / 6.44 mV)
   * - clock latency at SS, clock skew (signoff), port skew
     - 408.5 ps, 122.6 ps, 45.0 ps
     - 404.3 ps, 115.1 ps, 42.8 ps
   * - placed cells, cell area, utilization
     - 94,997, 15,459 um2, 55.0%
     - 94,556, 15,420 um2, 54.9%
   * - power at TT: total, SRAM, clock, leakage
     - 53.7, 21.3, 9.0, 1.6 mW
     - 53.7, 21.3, 9.0, 1.6 mW
   * - wire, vias
     - 874,579 um, 1,029,571
     - 875,295 um, 1,030,664

The worst setup path at SS (func) runs from dedup bank 3's SRAM read data to
a queue entry's clock-gate enable:

.. code-block:: text

   0.4105 ^ g_dedup_bank[3].u_bank.u_port.u_sram.g_dedup.u_ram/clk
   0.6503 v .../u_ram/rd_out[48]              0.2398 SRAM clock to output (typical view, derated)
   1.1948 v g_dedup_bank[3].u_bank.u_queue.g_entry[7].u_entry.u_gate.u_icg/ENA
   1.2052   data required time (capture clock 1.2788, uncertainty 0.030, setup 0.052)
   0.0104   slack (MET)

The IR map (``make ir-map``, from signoff's static analysis at TT on the
virus run) has its worst VDD tile at a clock buffer at (45.7, 103.4) um and its
worst VSS tile near (189.5, 138.8) um. No row stands out as route-1's did.

.. image:: route-2-ir.png

The project's own checks (``make own-checks``) in the same command: the scan
shift simulation passed all 16 chains, the four-state reset simulation found
every control output known after reset on the synthesised and the final
netlist, utilization at the floorplan (52.4%), the outline (1.494:1) and the
SLVT share (3.8% of cells) met their targets, and every own script failed on
its bad case. Clock skew at SS was 115.5 ps against 80 ps over 23,404
registers (5th to 95th percentile 376.5 to 445.0 ps, 68.5 ps apart; insertion
352.7 to 468.3 ps), the earliest register behind flow bank 2's compare gate and
the latest in the hash stage-2 tree.

Open and noticed
----------------

* Clock pin slew: ``u_hash.stage2[14]`` hangs straight on a branch net of the
  hash stage-2 tree (``clkbuf_2_3__f``) that also drives 7 leaf buffers over
  about 120 um; the leaf buffers' inputs on that net see up to 144 ps as well.
  Leaf buffers that drive a mix of buffers and registers were left where the
  tree builder put them.
* Port and buffer slew: two one-load nets from BUFx3 placement repair buffers
  at the west edge, 329.5 and 327.7 ps at their far ends at SS; the buffers'
  own output slew is 140 ps, so the rest is the wire. In a timing session on
  this run's final database with signoff's SS parasitics, swapping the two
  buffers to BUFx3 SLVT (the same layout) gave 317.4 and 315.8 ps. The ECO
  does not make that swap yet; it was not run in the flow.
* Skew: the branch means of the clock gates, timed on the clock-tree trial's
  database with placement parasitics at TT, lay between 34 ps before and
  32 ps after the registers' mean. The pass-through east gate's branch is
  41 ps after the mean at SS with placement parasitics, after its single HB4
  delay cell (the cell
  overshoots, since it drives the root of a 576-register tree). A balance of
  the gate branches against the register tree is the next work; it was not
  tried in this run.
* The new clock and grid changes have been through one routed run only (this
  one).
