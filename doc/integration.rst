Integration notes
=================

``frs`` is delivered as one hardened block for the chip top, which places eight
copies. Each copy decides one descriptor per cycle on ``clk`` and carries the
packet buffer's 577-bit pass-through bus from its west edge to its east edge in
exactly two ``clk`` cycles. The behaviour at the ports is defined in
the interface specification and the implementation in the design
specification.

Ports and budgets
-----------------

The budget of a port is the part of its clock period that the top may use
outside the block. It is given to the block as an input or output delay, and
the block closes its own side with the rest of the period less the setup
uncertainty (30 ps). A descriptor input, for example, leaves the block
1,000 - 450 - 30 = 520 ps to its first register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - north
     - ``desc_valid``, ``desc_data``
     - in
     - 1, 176
     - ``clk``
     - 450 ps
   * - north
     - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
   * - south
     - ``dec_ready``
     - in
     - 1
     - ``clk``
     - 400 ps
   * - south
     - ``dec_valid``, ``dec_data``
     - out
     - 1, 64
     - ``clk``
     - 400 ps
   * - south
     - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 47
     - ``ring_clk``
     - 4 ns
   * - south
     - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 47
     - ``ring_clk``
     - 4 ns
   * - south
     - ``slice_id``
     - in
     - 3
     - static
     -
   * - south
     - ``clk``, ``ring_clk``
     - in
     - 1, 1
     -
     -
   * - south
     - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - asynchronous
     -
   * - south
     - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - shift mode
     -
   * - south
     - ``scan_out``
     - out
     - 16
     - shift mode
     -
   * - west
     - ``pt_in``
     - in
     - 577
     - ``clk``
     - 550 ps
   * - east
     - ``pt_out``
     - out
     - 577
     - ``clk``
     - 550 ps

``dec_data``, ``ring_out_data`` and ``pt_out`` are driven directly by
registers, and ``desc_ready``, ``dec_valid`` and ``ring_out_valid`` by one gate
that combines a register with the synchronized reset of their domain. Registers
on port paths lie within 23.1 ps of the block's mean clock arrival at SS
without derates (see Clocks), and the Liberty views give the block's clock
latency, so the top's tree can balance the ``clk`` pin of each copy against its
neighbours. ``slice_id`` must be tied to a different value (0 to 7) in each
copy.

Pass-through pin order
----------------------

``pt_in`` is on the west edge with bit 0 at the south end and the bits
ascending to the north. ``pt_out`` is on the east edge in the same order, each
bit at exactly the height of the same bit of ``pt_in``. Copies placed side by
side therefore connect bit for bit with straight horizontal wires. Bits 511:0
are data, 575:512 sideband and 576 valid. The layer and position of every pin
are in the pin order file and the LEF abstract.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
   * - ``scan_en``
     - 0
     - 1 while the chains shift, 0 for capture (see Scan)

Both clocks enter on the south edge. The block's constraints assume that each
pin is driven by the last buffer of the top's tree (a BUFx8 at the edge) and
that the top's jitter and its own skew between copies fit in the uncertainty of
30 ps for setup and 8 ps for hold. The top must deliver ``clk`` to the eight
copies balanced against their insertion delays below, because the port budgets
count from each copy's mean register arrival. ``ring_clk`` is asynchronous to
``clk`` and must run whenever ``clk`` runs, during a core reset as well.

The insertion delay is the arrival of the rising edge at the register clock
pins, measured from the clock pin of the block without derates. The views
give it at SS, TT and FF on the final database with its extracted parasitics
(``frs_clocks_ss.csv``, ``frs_clocks_tt.csv`` and ``frs_clocks_ff.csv``). For
release 1.1 they are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Port registers from the mean
   * - SS
     - ``clk``
     - 23,404 registers
     - 357.6 ps
     - 382.2 ps
     - 418.9 ps
     - 23.1 ps
   * - SS
     - ``clk``
     - 11 SRAM clock pins
     - 272.7 ps
     - 319.6 ps
     - 420.3 ps
     - 
   * - SS
     - ``ring_clk``
     - 136 registers
     - 128.3 ps
     - 130.2 ps
     - 132.9 ps
     - 2.7 ps
   * - TT
     - ``clk``
     - 23,404 registers
     - 264.3 ps
     - 284.4 ps
     - 313.3 ps
     - 28.2 ps
   * - TT
     - ``clk``
     - 11 SRAM clock pins
     - 206.9 ps
     - 240.1 ps
     - 315.6 ps
     - 
   * - TT
     - ``ring_clk``
     - 136 registers
     - 93.8 ps
     - 95.6 ps
     - 98.2 ps
     - 2.6 ps
   * - FF
     - ``clk``
     - 23,404 registers
     - 209.1 ps
     - 227.9 ps
     - 260.1 ps
     - 31.9 ps
   * - FF
     - ``clk``
     - 11 SRAM clock pins
     - 169.0 ps
     - 194.1 ps
     - 255.7 ps
     - 
   * - FF
     - ``ring_clk``
     - 136 registers
     - 74.3 ps
     - 75.9 ps
     - 78.5 ps
     - 2.6 ps

The top balances its ``clk`` tree to each copy's mean, since the port budgets
count from it. The SRAM clock pins are clocked by their own buffers from the
gate nets of their units and are not part of the register figures.

The spread over all ``clk`` registers at SS is 61.3 ps (5th to 95th percentile 37.9 ps) with signoff's extraction
(``make targets``), within the specification's 80 ps, and every port
register lies within signoff's 50 ps of the mean (at most 25.1 ps at SS, 29.5 ps at TT and 32.1 ps at FF with
derates). Paths between the block's ports and the top carry that offset, and
the block's own timing of its port paths includes it.

Resets and power-up
-------------------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous, and each may be
asserted alone. The block synchronizes each in its own domain and resets
synchronously, so both clocks must run while a reset is asserted and a reset
pulse must span at least two rising edges of its own clock. ``ring_clk`` must
also run while the core is in reset, because the ring node keeps passing
messages for other slices and refuses those for this slice. The pass-through
has no reset and needs only ``clk``.

After power-up the top should use this sequence:

#. Hold ``rst_n`` and ``ring_rst_n`` low, with ``scan_en`` low, while the
   supplies settle and both clocks start.
#. Release ``ring_rst_n``, then ``rst_n``. Either order works, but the ring
   node refuses accesses for this slice (opcode 3) until the core has left
   reset and cleared its tables.
#. Wait for the clear, 256 ``clk`` cycles after the core leaves reset. An
   access refused in that time is simply retried.
#. Write the copy-map rows over the ring, then set ``CONTROL.enable``.
   ``desc_ready`` rises only after that.

Scan
----

The block has 16 scan chains of muxed scan flops. ``scan_en`` selects shift in
every scan flop and opens every clock gate. Chains 0 to 14 shift on ``clk``
and chain 15 on ``ring_clk``, both at 100 MHz in the ``shift`` mode. The
flops of ASAP7 have only an inverted output, so a chain inverts the data at
each register. Patterns must be computed from the chain order in the flow's
scan chain list (``build/frs/place/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``clk``
     - 1,560 or 1,561 (23,404 in all)
   * - 15
     - ``ring_clk``
     - 136

``scan_en`` must be held low in function, where signoff times the ``func``
mode with it at 0. In the ``shift`` mode signoff times it as an input on
``clk``, arriving 0 to 2 ns after the block's mean register arrival, into
every SE pin and clock gate at SS, TT and FF. In that mode the tester must
drive ``clk`` and ``ring_clk`` in phase at the block's pins. The loads of
``scan_en`` in the ``ring_clk`` domain (the flops of chain 15) are then timed
for setup within one shift cycle and for hold against the same edge. Every
other path between the two clocks keeps the one-cycle bound and has no hold
check in either mode.

The top must keep ``scan_en`` stable at the block's pin from the setup time
before a rising edge of ``clk`` at the pin until the hold time after it. This
holds for the first shift edge after ``scan_en`` rises and for the capture
edge after it falls. The figures come from the views of release 1.1
(``frs_scan_enable_ss.csv``, ``frs_scan_enable_tt.csv`` and
``frs_scan_enable_ff.csv``), with the block's derates and the 30 ps and 8 ps
uncertainties, and count from the ``clk`` edge at the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Loads
     - Arrival from the pin
     - Stable before the edge
     - Held after the edge
   * - SS
     - ``clk``
     - 23,404 SE pins
     - 189.7 to 677.6 ps
     - 388.7 ps
     - 284.0 ps
   * - SS
     - ``clk``
     - 155 clock gates
     - 255.4 to 553.1 ps
     - 365.1 ps
     - 17.3 ps
   * - SS
     - ``ring_clk``
     - 136 SE pins
     - 187.9 to 282.3 ps
     - 225.9 ps
     - -12.9 ps
   * - TT
     - ``clk``
     - 23,404 SE pins
     - 138.0 to 554.2 ps
     - 350.5 ps
     - 211.1 ps
   * - TT
     - ``clk``
     - 155 clock gates
     - 188.1 to 441.4 ps
     - 304.2 ps
     - 10.2 ps
   * - TT
     - ``ring_clk``
     - 136 SE pins
     - 138.4 to 211.7 ps
     - 178.8 ps
     - -11.1 ps
   * - FF
     - ``clk``
     - 23,404 SE pins
     - 108.4 to 490.0 ps
     - 335.2 ps
     - 167.4 ps
   * - FF
     - ``clk``
     - 155 clock gates
     - 153.1 to 383.8 ps
     - 280.9 ps
     - 4.7 ps
   * - FF
     - ``ring_clk``
     - 136 SE pins
     - 112.0 to 174.9 ps
     - 155.7 ps
     - -13.0 ps

At the 100 MHz shift and capture clock the top therefore has most of each
10 ns cycle in which to switch ``scan_en``. The flow also times ``scan_en`` at
the functional period, only as an aid to its repair, and that figure is no
requirement on the top.

Ring
----

The ring enters on the south edge (``ring_in_valid``, ``ring_in_data``) and
leaves beside it (``ring_out_valid``, ``ring_out_data``), both on
``ring_clk`` with 4 ns budgets. ``ring_out_data`` is driven straight from the
ring node's registers and ``ring_out_valid`` through one gate with the
synchronized ring reset, so the next slice's node can be placed up to one slice
width away. Messages are defined in the interface specification. The node passes
a message for another slice on in the next ``ring_clk`` cycle, and answers an
access to this slice after the core has served it across the clock crossing.

Power and IR drop
-----------------

The block's grid ends in M8 and M9 straps under an assumed bump array with these
properties:

* a pitch of 50 um in both directions,
* VDD and VSS alternating in a checkerboard,
* the array centred on the outline, with its outer rows and columns within
  25 um of every edge,
* each bump a 16 um square landing pad on the M9 straps.

The exact positions are generated by a script from the outline and listed by
the flow with the power grid. The top must use that generated list, not a copy
of it, because the outline is fixed only from the first synthesis.

The block's own static drop is judged at 2.4% of the supply at the power-virus
power, on the TT supply of 0.7 V (16.8 mV per rail), with ideal sources at the
assumed bumps. This is the specification's 3% at 1.25 times that power. Drops
at different levels add, so in the chip hierarchy the limit is shared between
the levels. Any drop that the top adds between a bump and the block's M9
straps must be taken from the block's share, and the block's limit is then
tightened in its sign-off configuration. The SRAM share of the block's power is
an estimate, as derived in the design specification, and so is every drop
figure that rests on it.

The supply pins are the M9 straps, VDD and VSS, in the LEF abstract. On the
power-virus run at TT the block of release 1.1 draws 54.7 mW, 21.3 mW of it
the SRAMs' estimate, so eight copies draw about 440 mW before the top's own
logic. The drop at that power is 1.08% (7.54 mV) on VDD and 0.84% (5.85 mV) on VSS,
against the 2.4% limit. The IR map (``ir_map.png``, ``ir_map.csv``) shows both
rails over the block.

Routing over the block
----------------------

Inside the block, signals use M1 to M7 and the supply uses M1 and M2 rails and
straps up to M9. The abstract covers M1 to M7 over the whole outline, so the
top may route over the block only on M8 and M9, between the block's M8 straps
and its M9 supply pins. The pass-through pins are on M6 on the west and east
edges (one every fifth M6 track), and the other ports on M5 on the north and
south edges. Each is reached from outside the outline.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/frs/views/``,
and ``make signoff`` adds the IR map after its sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``frs.gds``
     - full layout of the block
   * - LEF abstract
     - ``frs.lef``
     - outline, signal pins with layers and positions, supply pins on the M9
       straps, M1 to M7 obstructed over the whole outline, M8 straps as
       obstructions
   * - Liberty
     - ``frs_ss.lib``, ``frs_tt.lib``, ``frs_ff.lib``
     - late library, one file per corner (SS 0.63 V 100 C, TT 0.7 V 25 C,
       FF 0.77 V 0 C), read with ``read_liberty -max``
   * - Liberty, early
     - ``frs_ss_early.lib``, ``frs_tt_early.lib``, ``frs_ff_early.lib``
     - early library of each corner, read with ``read_liberty -min``
   * - netlist
     - ``frs.v``
     - final Verilog netlist with scan chains, without fill, tap and decap cells
   * - SPEF
     - ``frs_ss.spef``, ``frs_tt.spef``, ``frs_ff.spef``
     - extracted parasitics of the routed block; the kit has one set of
       extraction rules, so the three files are equal
   * - SDC
     - ``frs.sdc``, ``frs_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes with the clock tree built
   * - pin order
     - ``frs_pins.csv``
     - each pin with its direction, edge, layer and position
   * - clock insertion
     - ``frs_clocks_ss.csv``, ``frs_clocks_tt.csv``, ``frs_clocks_ff.csv``
     - earliest, mean and latest arrival of ``clk`` and ``ring_clk`` at the
       registers and SRAM clock pins, and the port registers' largest offset
       from the mean, without derates
   * - ``scan_en`` window
     - ``frs_scan_enable_ss.csv``, ``frs_scan_enable_tt.csv``,
       ``frs_scan_enable_ff.csv``
     - earliest and latest arrival of ``scan_en`` at the SE pins and clock
       gates of each clock, and how long it must be stable before and after a
       clock edge at the pin, in the shift mode
   * - IR map
     - ``ir_map.png``, ``ir_map.csv``, ``ir_worst.csv``, ``ir_map.txt``
     - static drop of VDD and VSS over the block at the power-virus power, in
       2 um tiles, and the worst pins of each net; an estimate, since the
       SRAMs' share of the power is, which ``ir_map.txt`` states beside the
       figures
   * - bump list
     - ``signoff/bumps.toml`` and ``build/frs/floorplan/bumps.csv``
     - assumed bump feed points and bump positions with their nets

Each Liberty file is written with only its own corner loaded, because a session
with several corners gives the fast view the slow corner's clock-to-output and
would hide hold misses at the top. Each corner has two libraries with the same
pins and arcs. The late library takes its figures from the block's late
analysis. The early library takes its clock-to-output tables and input pin
capacitances from the early analysis, which is faster even without derates,
because the cells' pin capacitances are given as ranges and the early analysis
takes the low end, so loads are lighter and slews sharper along the clock and
data paths (8 to 13 ps of clock insertion and 3 to 4 ps of clock-to-output at
SS). The top reads the early library with OpenSTA's ``read_liberty -min``
beside the late one read with ``-max``. Its hold analysis and the model's hold
checks then use the early library, and its setup analysis uses the late one.
Read with the late library alone, the model's output hold was optimistic by
13.5 to 21.2 ps at SS on route-4's views. The SDC used for the Liberty views sets no
driving cell, so the views carry the block's own input timing and the top
supplies the real drivers. That SDC leaves ``scan_en`` free as the flow does,
so the models carry its arcs at the functional period too. The top holds
``scan_en`` at 0 in function and keeps the window given under Scan in shift.

The models are written by OpenSTA's ``write_timing_model`` and then corrected
where that command leaves the block's own timing out:

* The SDC's port loads are applied only after the model is written. OpenSTA
  keeps a port net's parasitics as first reduced, so a model written after
  timing with the loads counted the boundary load into every input pin
  capacitance and into every output arc a second time.
* The command removes the derates while it works. The setup and hold arcs
  hold the block's data and clock paths, where no derate at the top can
  reach, so each arc is moved by what the derates take from its slack in the
  block. The clock-to-output arcs stay underated for the top to derate.
* An output's table is built from its driving cell alone and leaves out the
  wire from the driver to the pin. Each output is timed again at twice its
  boundary load, and its tables are bent linearly from the port's own wire to
  that figure.

Reading the views back
----------------------

``make views-read`` reads the views of the build folder as the top reads them,
each in a fresh session with only the kit's files beside them, and writes its
logs and tables into ``build/frs/views/readback/``.

.. list-table::
   :header-rows: 1

   * - Part
     - Session
     - What it checks
   * - abstract
     - OpenROAD with the kit's technology LEF and ``frs.lef`` only, the
       abstract placed in an empty die
     - a BLOCK of the outline's size; every pin of the pin order on its
       layer, position and edge; pin count equal to the netlist's port bits;
       ``pt_in[i]`` and ``pt_out[i]`` at one height, ascending from the south;
       supply pins on M9 only; M1 to M7 covered over the whole outline
   * - layout
     - KLayout's Python module reading ``frs.gds`` with the kit's layer map
     - every pin shape of the layout on the layer and at the position of a
       pin shape of the abstract and the other way round, every label on a
       shape of its own pin and every pin labelled, and the die area equal to
       the abstract's outline
   * - flat netlist
     - OpenSTA, one session per corner, the kit's cell Liberty and the SRAM
       views, ``frs.v``, the corner's SPEF and ``frs.sdc``
     - every view read and linked without a warning, no endpoint without a
       setup check, worst setup and hold slack reported
   * - model against block
     - OpenSTA, one session per corner, the model (``frs_ss.lib`` with
       ``-max`` and ``frs_ss_early.lib`` with ``-min`` at SS, and so on) in a
       wrapper against the flat netlist with its SPEF, under the same port
       constraints without driving cells
     - worst setup and hold slack of each port group within 3 ps of the
       block's own, and the pass-through's middle stage from the netlist

Both sides of the model comparison count the port budgets from the clock's
edge at the ``clk`` pin, since the model has no registers whose mean arrival
the block's SDC could use, so its slacks are for comparison only and are not
the block's sign-off figures.

The views of release 1.1 were read back by ``make views-read`` inside its
release run, with these results:

* The abstract passed every item: 1,534 signal pin shapes on their layer, position and edge, the 577 pass-through bit pairs at one height, and the VDD and VSS pins on M9 only.
* The layout passed against the abstract: the outline, all 1,596 pin shapes and all 1,536 labels.
* The flat netlist passed at every corner with no unconstrained endpoint. Two
  endpoints have their hold check removed by the written false path from the
  asynchronous reset pins into their synchronizers' first stages
  (``u_rst_sync.stage1`` and ``u_ring_rst_sync.stage1``), and are listed. The
  worst slacks under ``frs.sdc``, which leaves ``scan_en`` free and times it
  at the functional period, were:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Worst setup
       - Worst hold
     * - SS
       - -24.4 ps
       - 17.0 ps
     * - TT
       - 129.3 ps
       - 10.3 ps
     * - FF
       - 205.4 ps
       - 5.9 ps

* The models matched the block within 1.48 ps at every port group and
  corner. Slacks are counted from the clock's edge at the ``clk`` pin and are
  for comparison only. At SS:

  .. list-table::
     :header-rows: 1

     * - Port group
       - Setup, model
       - Setup, block
       - Hold, model
       - Hold, block
     * - ``desc_*`` in
       - 518.18 ps
       - 518.18 ps
       - -344.22 ps
       - -344.22 ps
     * - ``dec_ready``
       - 505.20 ps
       - 505.20 ps
       - -309.18 ps
       - -309.18 ps
     * - ``ring_in_*``
       - 5,466.80 ps
       - 5,466.80 ps
       - -76.29 ps
       - -76.29 ps
     * - ``pt_in``
       - 570.52 ps
       - 570.52 ps
       - -294.29 ps
       - -294.29 ps
     * - ``desc_ready``
       - -334.12 ps
       - -332.67 ps
       - 735.96 ps
       - 734.73 ps
     * - ``dec_valid``, ``dec_data``
       - -134.82 ps
       - -135.53 ps
       - 464.25 ps
       - 464.55 ps
     * - ``ring_out_*``
       - 5,608.63 ps
       - 5,608.07 ps
       - 273.57 ps
       - 273.62 ps
     * - ``pt_out``
       - -257.16 ps
       - -257.19 ps
       - 481.98 ps
       - 481.22 ps

  The negative input hold and output setup figures come from counting the
  budgets from the ideal edge, which leaves out the block's clock insertion
  of about 382 ps at SS. In the block's own constraints, which count
  from the mean register arrival, every port path meets setup and hold in
  signoff.

Not checked: the views' shift mode SDC (``frs_shift.sdc``) is written but
not read back; signoff times the shift mode from the committed constraints.
The LEF abstract's obstructions are checked against the outline, and the GDS
is compared with the abstract at its pins and outline only.

Spare cells
-----------

From commit 3335990 the block carries spare cells for metal-only
changes. Release 1.1 has none. The specification derives their mix and reach.
Every general group holds the same 15 cells, all LVT: ``INVx1``, ``INVx2``,
``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``,
``OA21x2``, ``AO22x1``, ``XOR2x1``, ``BUFx2``, ``BUFx4``, ``SDFHx1`` and the
``TIELOx1`` that ties every input of the group. From b45b80d each way of each
flow bank also has a compare-stage group (``spare_flow_bank3_way1_01``) of 21
cells for the closing-flow change: ``INVx1`` x2, ``NAND2x1`` x2, ``NOR2x1``,
``NAND3x1``, ``NOR3x1`` x2, ``AOI21x1`` x2, ``AO21x1`` x2, ``AND2x2`` x3,
``OR2x2`` x3, ``AO22x1``, ``BUFx2`` and the ``TIELOx1``. It has no flop. Outputs are open. Cells and
tie nets are ``dont_touch``. ``make spares`` lists every spare cell of the
final database with its group, type and location in
``build/frs/final/spares.csv``.

.. list-table:: Spare groups by unit region (release 1.3's final database, ``make spares``)
   :header-rows: 1

   * - Region
     - Groups
     - Cells
   * - flow banks (``flow_bank0`` to ``flow_bank5``)
     - 55
     - 825
   * - flow bank compare stages (``flow_bank0_way0`` to ``flow_bank5_way1``)
     - 12
     - 252
   * - dedup banks (``dedup_bank0`` to ``dedup_bank3``)
     - 19
     - 285
   * - merge
     - 13
     - 195
   * - pass-through
     - 8
     - 120
   * - ingress
     - 2
     - 30
   * - dispatch
     - 1
     - 15
   * - ring registers (``regs``)
     - 2
     - 30
   * - total
     - 112
     - 1,752

A group is named after the unit that owns most registers around it. Every
register of the flow banks, dedup banks, dispatch, merge and ring registers
has a group within 25 um of Manhattan distance, the farthest at 20.4 um on
release 1.3's final database. On that database every spare is in place, tied
and on the supplies, and none is used. Each general group holds one of each
of its 15 cells, and each compare-stage group its 21, so the final database
has 100 of each general cell (``SDFHx1`` included: 100 spare flops), and the
compare stages 24 ``INVx1``, 24 ``NAND2x1``, 12 ``NOR2x1``, 12 ``NAND3x1``,
24 ``NOR3x1``, 24 ``AOI21x1``, 24 ``AO21x1``, 36 ``AND2x2``, 36 ``OR2x2``, 12
``AO22x1``, 12 ``BUFx2`` and 12 ``TIELOx1``.

A metal-only change keeps the base layers: wells, active, gate, the local
interconnect and V0, and the threshold and select implants. It may change M1
to M7 and V1 to V7 for signals. The M8 and M9 grid and the M6 and M7 straps
stay as they are. An input is freed by cutting its connection to the group's
tie net at M1 or M2, and an output is used by routing from its M1 pin.

A spare flop used as a new register is joined as follows:

#. ``CLK`` leaves the tie net and joins the nearest leaf net of the tree that
   clocks the registers around it (a ``clkbuf_*`` output, or the ``GCLK`` of
   the unit's clock gate for a gated register). The leaf gains one clock pin,
   and the change's sign-off run measures the skew and port skew again.
#. ``SE`` joins ``scan_en`` at the nearest SE pin of a chained register.
#. The flop enters the chain beside its nearest chained register R: the net
   on R's ``SI`` moves to the spare's ``SI``, and the spare's ``QN`` drives
   R's ``SI``. ``SDFHx1`` has only ``QN``, so the chain gains one inversion,
   and the chain list and the shift patterns of that chain change with it.

Release 1.3
-----------

Release 1.3 is a new layout of the block, built from synthesis with the same
floorplan, pin placement and flow as release 1.2 (``runs/release-1.3.rst``).
It adds the closing-flow rule (interface specification, "Closing flows") and
gates ``desc_ready``, ``dec_valid`` and ``ring_out_valid`` with the
synchronized reset of their domain (interface specification, "Resets"). For a
top that integrates release 1.2, the views change as follows:

* GDS, netlist and SPEF: new. Cells, instance names and wiring all differ from
  release 1.2.
* Liberty models: new. The three gated ports now pass one gate after their
  register, beside the reset synchronizer's second flop, so their
  clock-to-output arcs change. Every other port keeps the same register
  structure.
* LEF abstract: the pins and the outline are placed by the same script and
  are unchanged, and the obstructions are written again from the new layout.
  Pin order is unchanged.
* Spare cells: 112 groups and 1,752 cells, placed by the same rules, all
  unused (below).

Known limits
------------

Release 1.3 is signed off (tag ``frs-1.3``, ``runs/release-1.3.rst``), with
release 1.2's figures beside its own there. These limits remain:

* The SRAM views are typical only. The SRAM paths at SS and FF, the SRAM
  share of the power and every IR figure that rests on it are estimates.
* The early libraries must be read with ``read_liberty -min``. A top that
  reads only the late libraries sees hold at the block's outputs up to
  21.2 ps better than the block's own early timing (route-4's views at SS).
* The models' setup and hold arcs carry the block's own derates, while their
  clock-to-output arcs are written without derates and take the top's.
* From release 1.2 the shift mode takes the two clocks in phase from the
  tester, and the hold of ``scan_en`` into the 136 flops of chain 15 on
  ``ring_clk`` is timed there (release 1.1 did not check it). A top that
  drives the two clocks with a phase offset in shift must time that path
  itself. In the functional mode the two clocks stay asynchronous.
* The SDC's hold waiver into ``ring_clk`` is written from the core's
  registers (``all_registers -clock clk``). A top that reads the block's
  model under that SDC must map the register list to the model's ``clk``
  pin, as the read-back does (``tests/views/ports.tcl``); taken as the whole
  model instance, it removes ``ring_out``'s hold paths.
* Release 1.3's worst slew is 289.8 ps at SS (limit 320 ps), on
  ``_084028_/A``; release 1.2's was 296.7 ps.
* Release 1.3's clock pins reach 57.541 ps at TT against signoff's 60 ps, on
  one ingress register 64 um from its leaf buffer; the buffer is SLVT for
  that reason, so that register and its ten neighbours are clocked about 5 ps
  earlier than the stock flavour would.
