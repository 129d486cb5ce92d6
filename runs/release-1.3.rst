release-1.3: the closing-flow rule and the reset gating in a new layout
=======================================================================

Release 1.3 is release 1.2's design with two changes in the RTL, laid out
together in a new run of the flow from synthesis:

* A lookup that closes a TCP flow frees its way (interface specification,
  "Closing flows"), c142248. The RTL, model and bench changes are the
  patches ``eco/closing_rtl.patch``, ``closing_model.patch`` and
  ``closing_bench.patch`` applied as they stood (``runs/closing-bench.rst``
  has the bench).
* ``desc_ready``, ``dec_valid`` and ``ring_out_valid`` are gated by their
  domain's synchronized reset as well as cleared by it (f1dc41e), so no
  descriptor is accepted, no decision offered and no ring message sent at
  the first edge at which the domain is in reset (interface specification,
  "Resets").

The build ran ``make final`` on f1dc41e's sources, from synthesis on, and
then ``make signoff RELEASE=1`` at 410ec1d in the same build folder; no commit
in between changes a stage input. Signoff passed every check but one: a clock
pin slew of 60.128 ps at TT against 60 ps on one register. The ECO stage then
got a clock slew repair at TT (8b57e6d), and the same build folder ran the
ECO and final stages again and ``make signoff RELEASE=1`` twice: at 8b57e6d,
whose only failure was the pending row of that slew, and at e6b1b37 without
the row, which gave ``SIGNOFF PASS``. Release 1.3 is tagged ``frs-1.3``. The
views' read-back and every project check passed in all three runs.

Why a new layout
----------------

The closing-flow rule was first made as a metal-only change on release 1.2's
final database (below, up to commit fe548a9). Its mapping onto 191 spares
passed ``equiv``, ``rtl`` and ``frozen`` on the placed database, but the
detailed route of its 389 changed nets loaded the whole block (43.9 GB on 8
threads) and its first pass took 39 min and left 2,994 faults. The reset
repair then needed three more gates on port paths. A new run lays both out in
the base layers in about the time of one routing of the ECO, with the same
flow, floorplan, pins and spare groups, so that is what release 1.3 is. The
scripts and patches of the metal-only change stay in ``eco/``, outside the
build and CI; they run at fe548a9.

Reset repair
------------

Before the repair a port register was cleared by the edge that began its
domain's reset, so at that edge (e3 for a pin that falls between e0 and e1)
it still showed its old value: under full-rate traffic a descriptor was
accepted and a decision transferred by a core in reset, and a ring message
left a node in reset. The fix gates each of the three ports with the
synchronizer's output, which is low from e2, and keeps the domain's reset
timing as specified. A third synchronizer stage for the rest of the domain
would have moved the first edge in reset to e4 without changing which
descriptors the sender sees accepted, so it was not taken.

The bench's ``core_reset`` run now ends with ``reset_edge``: under full-rate
descriptor traffic ``rst_n`` falls at 10 phases of a ``clk`` cycle (2, 125,
250, 375, 497, 503, 625, 750, 875 and 998 ps after an edge), and under a full
ring ``ring_rst_n`` at 10 phases of a ``ring_clk`` cycle. Each fall must see
traffic at e1 and e2 and the port low from e3 until the domain leaves reset.
Results of ``signoff run --only design,bench``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``
   * - c142248, before the repair
     - FAIL at every fall: "desc_ready and dec_valid high at e3, the first
       edge of the core reset, so a descriptor was accepted and a decision
       transferred" (10 of 10), "ring_out_valid high at e3" (10 of 10)
   * - f1dc41e and later
     - PASS, every run of the bench passing (12 of 12)
   * - mutants of f1dc41e without one of the three gates (Verilator, the
       ``reset_edge`` cases only)
     - FAIL at 10 of 10 falls of the mutant's own domain and none of the
       other's, for each of the three

The build
---------

On a 15-core machine with 48,330 MB and no swap, OpenROAD 26Q2, Yosys
0.69+post, signoff 1.6d, at the default thread counts (8, and 14 for detailed
routing). Only ``make final`` ran while the router worked, since the router
needs nearly all the memory.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 4 min, 3 min
     - 31,953 um2 after synthesis
   * - placement
     - 12 min
     - 112 spare groups (12 at the compare stages), 1,752 cells
   * - clock tree and repair
     - 14 min
     - setup -26.3 ps, hold +9.7 ps (flow's report; release 1.2: -54.8 and
       +7.1 ps)
   * - global route and repair
     - 26 min
     - overflow 0; 141 buffers for 254 slew faults, 456 hold buffers;
       worst setup -14.6 ps on a clock gate's SE pin with ``scan_en`` free,
       hold +10.0 ps
   * - detailed route, 14 threads
     - 2 h 49 min (routing 2 h 41 min, 35 h 17 min of CPU)
     - 0 violations after 7 passes: 30,486, 3,580, 2,453, then 6, 6 and 0
       (release 1.2: 30,610, 3,562, 2,332, 74, 1, 1, 0); router peak
       44,201 MB
   * - ECO
     - 7 min with extraction
     - functional setup -4.8 -> +18.9 ps with 213 cells to SLVT (6,752 SLVT
       cells after it, decap and filler included), hold +3.4 -> +5.1 ps with 6 cells one threshold up;
       setup with ``scan_en`` free +7.5 ps
   * - final
     - 10 min
     - GDS and netlist at 20:46, ``runs/release-1.3.digest`` (268,667
       instances)
   * - ``make signoff RELEASE=1`` at 410ec1d
     - 1 h 33 min
     - views, read-back, signoff (48 min), IR map, project checks;
       ``SIGNOFF FAIL``, only ``clocks`` (below)
   * - ECO again, with the clock slew repair (8b57e6d)
     - 6 min with extraction (1 min of it the repair)
     - the same 213 setup and 6 hold swaps, functional setup +18.9 ps and
       hold +5.1 ps as before; then one clock driver to SLVT (below), 6,753
       SLVT cells in the stage's count, 3,402 of them decap and filler cells
       (3,351 logic cells, 3.4% of 98,216, in ``make targets``)
   * - final again
     - 8 min
     - GDS and netlist at 23:18; ``runs/release-1.3.digest`` renewed, and
       only its ``top`` region (and so the whole) differs from the first
       final database's
   * - ``make signoff RELEASE=1`` at 8b57e6d
     - 1 h 49 min, with the two stages above
     - ``SIGNOFF FAIL``, 29 passed: the clock pin slew passed at 57.541 ps,
       and ``clocks`` failed only on the pending row of that slew, under which
       nothing failed
   * - ``make signoff RELEASE=1`` at e6b1b37, the row removed
     - 1 h 10 min (signoff 52 min)
     - ``SIGNOFF PASS frs: 30 passed``; views read back, IR map, every
       project check passing; every signoff figure equal to the run before

The router's passes ran about 2.2 times as long as release 1.2's part 2 on
another machine of this kind, pass for pass, with almost the same counts.

Clock slew repair
~~~~~~~~~~~~~~~~~

The pin over the limit, ``u_ingress.input_data[8]$_DFF_P_/CLK``, is one of
twelve loads of ``clknet_4_9__leaf_u_ingress.input_clk``, driven by the leaf
buffer ``clkbuf_4_9__f_u_ingress.input_clk`` (BUFx8, LVT) at (153, 123) um.
Eleven of the loads (ten ingress registers and a CTS dummy load) lie within
21 um of it (Manhattan), between y = 123 and 132 um; ``input_data[8]`` lies at
(148, 59) um, 64 um south. The net carries 22.3 fF of wire and 5.6 to 7.3 fF
of pins. At TT the driver's output slew is 36.8 ps and the far pin's 60.13 ps,
and every other register clock pin of the block is under 55 ps.

The net was read on the first run's final database with signoff's
extraction and libraries, in OpenSTA with the committed SDC (scratch
scripts, not kept), and the driver was replaced there by each candidate in
turn:

.. list-table::
   :header-rows: 1

   * - Driver
     - Slew at ``input_data[8]``'s clock pin, TT
     - Footprint
   * - BUFx8, LVT (as built)
     - 60.13 ps
     - -
   * - BUFx8, SLVT
     - 57.54 ps
     - same, no new routing
   * - BUFx10, BUFx12, LVT
     - 55.84, 54.03 ps
     - wider, net rerouted
   * - BUFx12f, BUFx16f, LVT
     - 52.91, 50.65 ps
     - wider, net rerouted
   * - BUFx12f, SLVT
     - 51.41 ps
     - wider, net rerouted

The SLVT swap was taken, since it keeps every wire and the slew comes out
2.46 ps under the limit with signoff's own extraction of those wires. It
brings the twelve loads' clock about 5 ps earlier. Read one corner a
session, the worst hold from them fell from +12.58 to +10.21 ps at FF, from
+24.66 to +20.08 ps at TT and from +41.03 to +35.60 ps at SS, against the
block's worst of +5.26, +10.28 and +15.21 ps, which did not change; the worst
setup into them fell by at most 8 ps, to +515 ps at SS.

The repair is a step of the ECO stage, ``flow/frs/clock_slew.tcl``, in a
session with the TT views alone and on the stage's own extraction: a clock
net with a register or macro clock pin over 55 ps at TT gets an SLVT driver
of the same size, and a pin still over 60 ps is reported. In this layout it
found the one net above and left the pin at 57.54 ps, still over its 55 ps
aim, which the step reports; the pin is 2.46 ps under the limit.

Verdicts
~~~~~~~~

* ``views-read``: PASS in each run. The models agree with the block within
  3.0 ps at every port group at SS, TT and FF (``desc_ready`` setup
  -1.57 ps, the largest difference at SS, the same in each run).
* signoff with ``--release``, in order:

  - at 410ec1d: ``SIGNOFF FAIL frs (not signed off): 29 passed; failed:
    clocks; not applicable: frozen, antenna, levels, faults``. The one
    failure was the clock pin slew at TT::

       fail slew/func/TT: 60.128 ps (at most 60), u_ingress.input_data[8]$_DFF_P_/CLK; 1 of 23540 pins over
       fail slew/shift/TT: 60.128 ps (at most 60), u_ingress.input_data[8]$_DFF_P_/CLK; 1 of 23540 pins over

  - at 8b57e6d, after the repair: the same verdict, with the slew passing
    and the pending row failing::

       pass slew/func/TT: 57.541 ps (at most 60), u_ingress.input_data[8]$_DFF_P_/CLK; 0 of 23540 pins over
       fail pending/slew/*/TT: nothing fails under the pending row frs:clocks:slew/*/TT: remove the row

  - at e6b1b37, the row removed: ``SIGNOFF PASS frs: 30 passed; not
    applicable: frozen, antenna, levels, faults``.

  In the last run ``record`` passed (17 of 17, 980 excepted endpoints, as
  recorded), and so did ``equiv``, ``rtl``, ``gatesim`` (24 of 24),
  ``mutants`` (100% and 95%, one control survivor in ``copy_map_clear``) and
  ``drc`` (0 judged violations).
* Project checks, in each run: scan shift on all 16 chains, the four-state
  reset check on the final and synthesized netlists (``desc_ready``,
  ``dec_valid`` and ``ring_out_valid`` known and low after reset), targets,
  the floorplan and spare check (112 groups, 1,752 cells in place, the
  farthest moved 2.11 um, every register within 20.4 um of a group), and
  every check's bad case: PASS. The clock skew of ``make targets`` read
  67.8 ps before the repair and 67.7 ps after it, when the latest register
  at SS moved from ``u_ingress.input_data[8]`` (455.5 ps) to its neighbour
  ``input_data[17]``.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - functional setup at SS
     - +18.9 ps
     - +23.8 ps
   * - hold at SS, TT, FF
     - +15.2, +10.3, +5.3 ps
     - +19.3, +9.8, +6.1 ps
   * - shift setup at SS
     - +760.2 ps
     - +791.8 ps
   * - clock skew at SS (``make targets``)
     - 67.7 ps
     - 64.2 ps
   * - port registers from the mean, SS, TT, FF
     - 26.5, 24.9, 27.3 ps
     - 29.3, 31.9, 33.8 ps
   * - clock pin slew at TT
     - 57.541 ps (60.128 ps before the repair)
     - 51.9 ps
   * - worst slew at SS and FF
     - 289.8 and 284.4 ps (``_084028_/A``)
     - 296.7 and 300.7 ps
   * - power at TT, virus run
     - 54.69 mW
     - 54.71 mW
   * - IR drop, VDD and VSS
     - 0.87% (6.07 mV), 1.08% (7.59 mV)
     - 1.05%, 0.83%
   * - placed cells, cell area, wire length
     - 98,216, 15,886 um2, 875,145 um
     - 97,948, 15,833 um2, 870,240 um

Open
~~~~

* The setup margin of 18.9 ps is 4.9 ps under release 1.2's, and the clock
  skew 3.5 ps over it. Neither is a limit.
* The repaired clock pin is 2.46 ps under signoff's limit, over the repair
  step's 55 ps aim, which the swap alone could not reach. A wider driver or a
  buffer nearer the register needs new routing and was not tried.
* The release was built in one build folder, with its ECO and final stages
  run twice; no clean checkout of the tag has been built to the final
  database.

Noticed and left alone:

* The clock pin of one clock gate,
  ``g_flow_bank[3].u_bank.u_port.u_forward_hold.u_gate.u_icg/CLK``, reads
  64.96 ps at TT (the same scratch read). Signoff's limit covers its 23,540
  register clock pins and not the gates' own, and the repair step counts
  register and macro clock pins only, so it was left.

The metal-only attempt, up to fe548a9
-------------------------------------

Up to fe548a9 the patches were applied by ``make eco1`` to copies in
``build/eco1``, so that the released sources still built release 1.2, with
their own sign-off configuration (``signoff/frs_eco1.toml``), and the layout
change was a scripted stage on release 1.2's final database, on the
compare-stage spare groups placed for it. The make targets named below are
those of ``eco/eco.mk`` at that commit.

How the change is mapped
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-change`` runs four steps on release 1.2's final database:

1. ``flow/digest.py --check runs/release-1.2.digest``: the database is the
   one release 1.2 was built to (every instance's master, origin and
   orientation, and the fill).
2. ``eco/closing_map.py`` finds the change's inputs by their function.
   Every register, macro output and input port gets random values on 512
   patterns and the cells are evaluated from their Liberty functions
   (``eco/netsim.py``). A net whose values equal those of an RTL signal,
   written from the registers (the decision multiplexer's outputs, the
   compare register's flags and new-flow state, the way's stored state
   through the forwarding multiplexer), or their complement, carries that
   signal. Among the nets of a signal the one nearest the way's group, with
   15 um added for each buffer it lies behind, is taken. The mapper then
   writes a plan of pin connections, for each way:

   .. code-block:: text

      rst       = NOR2(tcp_n, rule11_n)      fin = NOR2(tcp_n, rule10_n)
      new4      = NOR3(n0, n1, n2_n)         st3 = NOR3(s0_n, s1_n, s2)
      flag      = AO21(fin, st3, rst)        RST, or FIN in state 3, of a TCP flow
      hit_n     = NAND2(update, flag)        new_n = NAND2(insert, new4)
      closing   = NAND2(hit_n, new_n)        closing_n = AND2(hit_n, new_n)
      every gate that forms the merged valid bit:  AND2(gate, closing_n), or
                                                   OR2(gate, closing) where it is negated
      each merged state bit: the term at early inputs of its driving gate,
                             or an AO22 in place of its write-data AND, or OR2(bit, closing)
      aged_count's expired pins:                   AND2(expired_n, hit_n)

   The flags and the new-flow state come early from the compare register,
   while the decision and the way's state come late through the forwarding
   multiplexers (about 850 to 880 ps at SS), so the cone has two gates after
   the late signals. The state bits are the loop's tightest paths. Where the
   gate that drives a bit has inputs that, held at a constant, hold the bit at
   1, and those inputs lie two or more gates nearer the registers than its
   deepest input, the term enters there, with one OA21 or AO21 driving both
   held pins (checked by evaluating every input combination), and no gate is
   added after the bit's critical input. Otherwise an AO22 (``bit & clear |
   closing & clear``) takes the macro pin from the bit's write-data AND if one
   lies within 20 um of detour, or an OR2 follows the bit. A signal that
   exists only in the other polarity takes an inverter, and a kind that has
   run out is replaced by an equivalent (a NOR and an inverter, an AO21 or
   OA21 with two pins on one net, any inverting cell with its inputs on one
   net), from the way's group or a general group within 30 um. Each merged
   state bit is found at the net that drives its forward-hold register,
   followed up through buffers and inverters, after checking that every net
   of the bit's function lies behind it. The merged valid bit needed more:
   synthesis forms ``insert || live`` in the merged net and, in some banks, a
   second time inside a gate of the forward decision (the live or expired bit
   of the forwarded row, as the and-term ``!insert & !live`` of an AOI). The
   mapper therefore splices every gate that takes both an insert net and a
   live net, after checking by its Liberty function that it reads them only
   as ``insert || live`` and is 0 (or 1) for an invalid way. ``aged_count``
   takes the new term on the pins of the expired nets whose fan-out reaches
   only its two registers.
3. ``eco/closing_eco.tcl`` makes the plan's connections (``eco/plan.tcl``),
   destroys the wires of every net whose pins changed and routes them again
   with the flow's global-route settings and detailed-route arguments, on
   the signal layers. It fails on a fault left by the router, on a changed
   net without a route and on any change in the number of cells.
4. ``eco/check_mapping.py`` compares the connections with the start: new nets
   are driven by spares, no other cell drives another net than before, a
   moved pin of another cell is on a net that a used spare drives, each used
   spare has every input off its tie net and on a driven net and a loaded
   output, and every unused spare is still tied and open. CI's bad case puts
   one used input back on its tie (``tests/cases/spoil_mapping.tcl``).

``make eco1-final`` runs the flow's finishing steps and GDS on the changed
database in a work folder of its own, ``make eco1-timing`` reports the slack
through every used spare (setup at SS, hold at FF) on the changed layout's
extraction, and ``make signoff-eco1`` judges the change as ``make signoff``
judges release 1.2.

Trial on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are in the layout from placement on, so the mapping was tried on
the release build's placed database before routing ended (the change
applied by ``eco/apply_plan.tcl``, not routed). It is the same trial that CI
repeats on its own placement.

.. list-table::
   :header-rows: 1

   * - Placed database
     - Spares used
     - signoff, one check a run (``--only``, own ``--out``)
   * - b45b80d's build, tie nets renamed in a copy (see below)
     - 174, then 182 with the forward decision's gates
     - equiv FAIL with 174: 17 of 23,540 registers, all forward-decision
       registers of banks 0, 2, 3, 4 and 5; equiv PASS with 182; rtl PASS;
       frozen PASS (against the unmapped placement: 0 cells added, removed,
       resized or moved)
   * - f91c9eb's build (this release's placement)
     - 182
     - equiv PASS (44 s); rtl PASS (96 s); frozen PASS (53 s, against the
       unmapped placement, layers M8, M9 and V8 kept)

The first equiv failure is what led the mapper to splice every gate that
forms the merged valid bit: the 17 registers were exactly those behind the
AOIs that form it a second time. equiv also could not read b45b80d's
placement at first, since each spare group's tie net had the name of its tie
cell (Yosys: "Cannot add cell spare_dedup_bank0_01_tie because a signal with
the same name was already created"). That is fixed in f91c9eb (the net is
``NAME_lo``), the floorplan check now fails on a net named like a cell, and
release 1.2 is built again from placement on.

On release 1.2's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was signed off first (``runs/release-1.2.rst``, tag ``frs-1.2``).
``make eco1-change`` then ran in the same clone and build folder, on its
final database:

1. The digest check passed: 267,950 instances match
   ``runs/release-1.2.digest``.
2. The mapping used 191 spares: 138 of the twelve compare-stage groups (10 to
   15 a way) and 53 of the general flow-bank groups nearby (8 to 10 a bank),
   14 to 18 a way in all. Of the 36 merged state bits, 27 take the term at
   early inputs of their driving gate, 6 through an AO22 in place of their
   write-data gate and 3 through an OR2 after the bit. 19 gates form the
   merged valid bit (the 12 merged nets and 7 gates of the forward
   decision). The plan moves 149 pins of other cells onto spare outputs and
   changes 389 nets.
3. The routing of the changed nets did not finish in this session:

   * The first run, on 14 threads beside release 1.2's views, loaded the
     whole block in the detailed router and grew to 47.9 GB; the kernel
     stopped it 12 minutes into the router's first pass (``Killed``). Its
     detailed route needs the memory of a full route, so the stage now runs
     on ``ECO1_THREADS`` (8) and alone.
   * The second run, on 8 threads with nothing beside it, peaked at 43,852 MB
     in the router (about 44.5 GB in use on the machine).
     Its first pass over the block took 38 min 40 s and ended with 2,994
     faults (1,116 to 2,723 as it went). It was stopped by hand 2 min into
     the second pass, which at the full route's pace would not have ended
     in the session, so that CI could run in the memory it held. The router
     wrote no report of the first pass's faults, so they were not read by
     place or type.

4. So ``make eco1-final``, ``make eco1-timing`` and signoff's ``equiv``,
   ``rtl`` and ``frozen`` on the routed change never ran; the verdicts above
   are the placed database's.

Timing of the mapping, estimated before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mapping was judged on the release build's global-route database with
placement parasitics at SS (OpenSTA, a working script outside the
repository, not a sign-off figure). A first cone, written as the
specification's spare section counted it (the flag terms after the way's
state, the closing term as AO21 and AOI21 after an inverter, an OR2 after
each state bit), left 12.1 ps through bank 4, way 1's state bits, whose paths
into the macro had 81.0 and 91.8 ps before the change: the OR2 and its detour
cost 55 to 80 ps there. The state bits' drivers arrive at about 1,120 ps and
the closing term at 1,020 to 1,060 ps, so the change moved the term to the
bits' early gate inputs and shortened the cone after the late signals. With
the mapping above, the worst slack through any used spare was 29.9 ps (bank
2, way 1, whose closing term is late), and the block's worst setup (6.9 ps at
that stage, before the ECO's repair) did not move. The change was never
routed, so there is no routed figure.
