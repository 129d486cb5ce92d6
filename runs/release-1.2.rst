release-1.2: the release build of the spare-cell layout
======================================================

Release 1.2 carries the spare groups of 3335990, the compare-stage groups
sized for the closing-flow change, and the shift mode's timing of ``scan_en``
into chain 15 (b45b80d). It is built by one ``make signoff RELEASE=1`` in a
clean clone of b45b80d beside the locked limits, with an empty build folder
and an empty ``HOME``, at the default thread counts (8, and 14 for detailed
routing, both in every stage's content stamp). The build is carried across
working sessions by the content stamps. This record gives each part as it
ran. Part 1's build was lost with its machine and showed a defect in the tie
nets' names; part 2 built release 1.2 again from placement on and took the
release verdict: ``SIGNOFF PASS frs: 30 passed`` with ``--release``, and
every project check passing (tag ``frs-1.2``, commit 8247508).

Before the build
----------------

Compare-stage groups
~~~~~~~~~~~~~~~~~~~~

The closing-flow change puts gates into each flow bank's read-modify-write
loop. ``flow/frs/merge_slack.tcl`` measured the slack at SS through every
merged valid and state bit into the write-data gates, which covers the paths
to the macro and to the forward decision. On release 1.1's final database
with signoff's extraction, the valid bits had 191.8 ps or more and the state
bits 94.3 ps or more (bank 4, way 0, state bit 1). On route-10's database at
global route, before the ECO's repair, the worst was 36.3 ps (bank 5, way 0).
The specification's spare-cell section derives the cone, the budget of one
gate and a detour of up to 22 um at the ECO's 18 ps margin, and the group of
20 cells placed at each way's merge logic. A trial on route-10's global
placement gave 12 such groups, with a detour of at most 10.6 um in 11 of the
12 ways.

``scan_en`` into ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift mode the tester drives both clocks in phase. The hold waiver
from ``clk`` to ``ring_clk`` now starts at the core's registers, so
``scan_en``, launched on ``clk``, keeps its hold check into the 136 flops of
chain 15, in the flow as in signoff. On release 1.1's final database with
signoff's extraction and the new constraints (OpenSTA, one corner a session):

.. list-table::
   :header-rows: 1

   * - Path, shift mode
     - SS
     - TT
     - FF
   * - ``scan_en`` to chain 15's SE pins, hold
     - +391.3 ps
     - +288.6 ps
     - +233.6 ps
   * - chain 15's shift paths (``ring_clk`` to ``ring_clk``), hold
     - +31.3 ps
     - +17.4 ps
     - +10.2 ps
   * - worst hold in the mode
     - +17.0 ps
     - +10.3 ps
     - +5.9 ps

The functional figures did not move (setup +20.5 ps at SS, hold +17.0 and
+5.9 ps at SS and FF), so the flow needs no hold repair for these paths.
With the two clocks taken as fully synchronous instead, the register paths
from ``ring_clk`` to ``clk`` would miss hold by up to 238.9 ps at SS. Those
are functional crossings that the shift does not capture, so their waiver
stays.

Routing time
~~~~~~~~~~~~

route-10's second-pass faults are listed by layer and type in its record.
Their locations were not reported, so no pre-route fix could be placed on a
cause, and the build went ahead with route-10's settings. The router now
reports after every pass, and this build's report after the second pass
(``5_route_drc.rpt-1.rpt``, 3,562 faults, as in route-10) places them:

* 677 of them (19%) lie in one 40 by 40 um window at the die's centre (x 140
  to 180 um, y 100 to 140 um), over the merge and the dispatch between the
  bank columns, 2.4% of the die. Most are on unnamed synthesized nets.
* 135 (3.8%) are on the spare groups' tie nets, and 528 (15%) lie within
  4 um of a group's centre, about three times the groups' share of the area.
  A group puts 15 to 20 tied inputs in one row of about 8 um, which crowds
  M1 and M2 pin access.
* By type, M2 end-of-line keep-out (987) and M2 rechecks (546) lead, then M3
  spacing (415).

Both causes can be treated before routing, by spreading the centre's cells
and by splitting each group's ties or padding its cells. Either changes the
placement, so neither can enter this build; they are left for a later
layout, to be judged at global route and in the first pass.

Build, part 1
-------------

.. list-table::
   :header-rows: 1

   * - Part
     - Host
     - Tools
     - Threads
     - Start
     - Stages
   * - 1
     - 15 cores, 48,330 MB, no swap
     - OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d
     - 8, 14 for detailed routing
     - 2026-12-23 17:40
     - synthesis to detailed routing built

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     -
   * - floorplan
     - 3 min
     -
   * - placement
     - 11 min
     - 111 spare groups (12 at the compare stages), 1,737 cells; farthest
       register 20.5 um from a group
   * - clock tree and repair
     - 20 min
     - 2,608 hold buffers; setup -54.8 ps, hold +7.1 ps (flow's report)
   * - global route and repair
     - 22 min
     - overflow 0; 118 buffers for 249 slew faults, 317 hold buffers;
       functional setup -1.6 ps, hold +9.9 ps (route-10: -2.1 ps)
   * - detailed route, 14 threads
     - 3 h 23 min (routing 3 h 10 min), 42 h 27 min of CPU
     - 0 violations after 7 passes; router peak 45,178 MB, process peak
       46,263 MB
   * - ECO
     - about 10 min with extraction
     - functional setup -12.4 -> +20.9 ps with 264 cells to SLVT (8,471 SLVT
       cells after it), hold -0.2 -> +5.0 ps with 28 cells one threshold up;
       setup with ``scan_en`` free -2.2 ps

The detailed route's passes against route-9's, which routed the layout of
release 1.1 on the same kind of machine:

.. list-table::
   :header-rows: 1

   * - Pass
     - release-1.2 elapsed
     - Violations after it
     - route-9 elapsed
     - Violations after it
   * - 1
     - 1 h 1 min 52 s
     - 30,610
     - 57 min 51 s
     - 37,828
   * - 2
     - 1 h 10 min 1 s
     - 3,562
     - 1 h 13 min 56 s
     - 4,914
   * - 3
     - 37 min 2 s
     - 2,332
     - 50 min 49 s
     - 3,386
   * - 4
     - 18 min 58 s
     - 74
     - 26 min 55 s
     - 114
   * - 5 to 7
     - 2 min 5 s
     - 1, 1, 0
     - 3 min 47 s
     - 0

Routing took 3 h 10 min against route-9's 3 h 33 min. The first pass ran
beside the clean-clone CI run and two bench runs of two threads each, which
is likely why it took longer than route-10's 49 min.

The final database's SPEF, as the flow's final report reads it, gave 1,001
warnings (STA-1652) of the kind ``pin spare_dedup_bank2_02_tie:33 not
found``. Each spare group's tie net has the same name as its tie cell, so the
reader takes the net's internal nodes for pins of the cell. Only the tie
nets, which carry a constant, lose parasitics. Whether signoff's extraction
meets the same is seen in part 2. Renaming the nets changes the placement
stage's input.

The final stage followed (about 9 min, GDS and netlist at 22:17), and part 1
was stopped while ``make`` wrote the views. The read-back, the sign-off step
with ``--release``, the IR map and the project's checks are part 2.

On the final database
---------------------

``runs/release-1.2.digest`` is the digest of this final database (267,950
instances in 24 regions, ``make digest``). Part 2 and release 1.3 check their
start against it.

The spare check with the placed database (``tests/check_floorplan.py
--placed``, as ``make own-checks`` runs it) passed: 111 groups and 1,737
cells, each group of its placed mix, on the supplies and tied, no spare
removed or resized and none moved more than 2.05 um since placement, and
every register of the changing units within 20.4 um of a group. ``make
spares`` gave the same compare-stage detours as after placement (11.0 um at
most, and 84.7 um for one state bit of bank 2, way 1).

``make merge-slack`` on the final database with the views' extraction at SS:
the merged valid bits have 185.7 ps or more (bank 1, way 1) and the merged
state bits 80.4 ps or more (bank 5, way 0, state bit 1, whose detour through
its group is 4.6 um). By the specification's formula one gate and that detour
take about 37 ps, which leaves about 43 ps against the ECO's 18 ps margin. The
loop can therefore take the change in spares on this database. These are the
flow's extraction and OpenSTA, not signoff's figures. The clone in ``/work/release-1.2`` does not
outlive the session; part 2 clones the same commit again beside the same
build folder, whose content stamps keep every stage built here.

Build, part 2: a second build from placement on
------------------------------------------------

The next session found the build folder gone with the machine it was on, so
no stage of part 1 could be reused. Before building again, release 1.3's
mapping was tried on the new build's placed database, and signoff's ``equiv``
could not read that layout: "Cannot add cell ``spare_dedup_bank0_01_tie``
because a signal with the same name was already created". Every spare
group's tie net had the name of its tie cell, the same fault that gave part 1's
1,001 STA-1652 warnings. signoff's ``equiv`` and ``rtl`` (and any check that
reads the layout's netlist in Yosys) would have failed on part 1's final
database. The net is named ``NAME_lo`` from f91c9eb, and the floorplan check
fails on any net named like a cell (``netlist_names``; its CI bad case renames
one tie net back). On part 1's placed database that check lists the tie
nets of all 111 groups.

The candidate is therefore f91c9eb and the commits after it, none of which
changes a stage input. The second build is a clean clone of main with an
empty build folder and ``HOME`` at ``/var/cache/release-1.2-build`` and
``/var/cache/release-1.2-home``, ``make final`` first and ``make signoff
RELEASE=1`` after it, so that later commits that change no stage input can be
pulled between the two.

.. list-table::
   :header-rows: 1

   * - Part
     - Host
     - Tools
     - Threads
     - Start
     - Stages
   * - 2
     - 15 cores, 48,327 MB, no swap
     - OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d
     - 8, 14 for detailed routing
     - 2026-12-23 23:30 (synthesis, floorplan), 23:50 (placement on, after
       f91c9eb)
     - synthesis and floorplan of 5c477f3, kept for f91c9eb by their stamps;
       placement to the final stage built

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 2 min, 2 min (23:30 to 23:33)
     - kept for f91c9eb by their content stamps
   * - placement
     - 7 min
     - 111 spare groups, 1,737 cells, as in part 1
   * - clock tree and repair
     - 10 min
     -
   * - global route and repair
     - 10 min
     - as in part 1
   * - detailed route, 14 threads
     - 1 h 15 min (routing 1 h 11 min, 15 h 15 min of CPU)
     - 0 violations after 7 passes: 30,610, 3,562, 2,332, 74, 1, 1, 0, pass
       for pass as in part 1 (19 min 30 s, 25 min 51 s, 16 min 39 s, 8 min
       1 s, then under a minute); router peak 44,410 MB, process peak 45,476 MB
   * - ECO
     - 3 min
     - as in part 1: functional setup -12.4 -> +20.9 ps with 264 cells to
       SLVT (8,471 SLVT cells), hold -0.2 -> +5.0 ps with 29 cells one
       threshold up
   * - final
     - 5 min
     - GDS and netlist at 01:41

This machine routed about three times as fast as part 1's. Every figure it
gave equals part 1's, and the final database passes ``make digest-check
DIGEST=runs/release-1.2.digest`` against part 1's committed digest (267,950
instances, every master, origin and orientation, and the fill): renaming the
tie nets changed no placement, and the flow repeated itself at the same
thread counts on another machine.

On the final database, before the views: the floorplan check with the
placed database passed (111 groups, 1,737 cells, each of its mix, tied and on
the supplies, none removed or resized and none moved more than 2.05 um since
placement, every register of the changing units within 20.4 um of a group,
and no net named like a cell), and ``make spares`` gave the compare-stage
detours of part 1 (11.0 um at most, and 84.7 um for one state bit of bank 2,
way 1).

The release run
~~~~~~~~~~~~~~~

``make signoff RELEASE=1`` (5c477f3's views rules, at 21f1d0e, pulled into
the clone after the final stage; no commit in between changed a stage input)
wrote the views and ran the sign-off step with ``--release``. Two items
failed and nothing else:

* ``views-read``: the SS, TT and FF models had no hold path at ``ring_out``
  (block 270.57 ps at SS). The model was right; the read-back's model side
  applied async.tcl's new waiver ``-from [all_registers -clock clk]`` to the
  whole model instance, which has clock pins and so counts as a register.
  From 5da4ff9 the read-back maps ``all_registers -clock C`` on the model to
  the model's clock pin of C, and the model reads 270.53 ps.
* ``record``: excepted endpoints 980 against the recorded 1,116. async.tcl's
  hold waiver into ``ring_clk`` now starts at the core's registers, so the
  136 SE pins of chain 15 are timed from ``scan_en`` and no longer excepted
  (1,116 - 136 = 980). ``signoff run --only sdc,constrained,exceptions
  --record`` on the same build, in its own folder, renewed
  ``runs/signoff.csv`` (8247508).

The same build then took ``make signoff RELEASE=1`` again at 8247508 (views
kept, read-back, sign-off step, IR map, project checks), which ended with
status 0 at 03:36: ``views-read PASS``, ``SIGNOFF PASS frs: 30 passed; not
applicable: frozen, antenna, levels, faults`` with ``--release``, ``record``
17 of 17, and every project check passing (scan shift on all 16 chains,
four-state reset on the final and synthesized netlists, targets, the
floorplan and spare check, and every check's bad case). The sign-off step
took 26 min.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From signoff's report of the release run and ``make targets``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Margin asked
   * - functional setup at SS
     - +23.8 ps (``desc_valid`` to ``u_merge.count[0]``)
     - +20.5 ps
     - at least +18 ps: met
   * - hold at SS, TT, FF
     - +19.3, +9.8, +6.1 ps
     - +17.0, +10.3, +5.9 ps
     - FF at least +5 ps: met
   * - shift setup at SS
     - +791.8 ps
     - +785.1 ps
     -
   * - clock skew at SS (``make targets``)
     - 64.2 ps
     - 61.3 ps
     - at most 70 ps: met
   * - port registers from the mean, SS, TT, FF
     - 29.3, 31.9, 33.8 ps
     - 25.1, 29.5, 32.1 ps
     - at most 35 ps: met
   * - clock pin slew at TT
     - 51.9 ps
     - 53.2 ps
     -
   * - worst slew at SS and FF
     - 296.7 and 300.7 ps (``_113809_/A``)
     - 277.1 and 276.0 ps
     - at most 290 ps: **missed** (limit 320 ps, passed)
   * - power at TT, virus run
     - 54.71 mW
     - 54.75 mW
     -
   * - IR drop, VDD and VSS
     - 1.05% (7.37 mV), 0.83% (5.84 mV)
     - 1.08%, 0.84%
     - at most 1.2%: met
   * - SLVT cells
     - 8,471
     - 8,863
     - within 6%: met (-4.4%)
   * - cell area, wire length
     - 15,833 um2, 870,240 um
     - 15,654.7 um2, 876,871 um
     -
   * - timed and excepted endpoints
     - 123,447, 980
     - 123,447, 1,116
     -

The worst slew misses the release's 290 ps margin by 6.7 ps at SS and 10.7 ps
at FF, though it passes signoff's 320 ps limit. The pin is the far load of
``net14196``, a select net of 122 loads (AND2, NAND2 and OA211 in threes, a
40-bit multiplexer) driven by one ``BUFx10`` that placement repair inserted
(``place14197``), over a 16.3 by 14.9 um box of pins (OpenSTA on the views at
SS). It is the kind of net that route-4 to route-6 missed the limit on, whose
routed wires ran longer than global route's estimate; global route's repair
aims 30% under the limit for them and this one landed above the margin.
Splitting the net needs cells, so it is left for a base-layer release.

Open
~~~~

* The slew margin above (296.7 ps at SS against 290 ps), on one 122-load
  net; it needs a base-layer change.
* Routing time: the causes read in part 1 (the centre window, the groups'
  ties) are left for a later layout.

