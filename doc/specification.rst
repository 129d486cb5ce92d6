Design specification
====================

``frs`` is the flow replication slice of a network visibility ASIC. The chip
carries eight slices, and each slice serves four 100GbE tap ports. For every
packet the slice receives a 176-bit descriptor, hashes its IPv4 five-tuple,
looks the flow up in a banked two-way flow table, checks the payload signature
against a dedup filter and returns a 64-bit decision with the tool-port mask
read from a copy-map table. Decisions leave in the order in which their
descriptors were accepted. Beside this datapath, the packet buffer's 577-bit
bus crosses the block from west to east through two register stages.

The block is implemented flat in ASAP7 at 1.0 GHz as one level, ``frs``. It
accepts one descriptor per cycle, which is 1,000 million descriptors a second
against the 595 million minimum-size packets a second of four 100GbE ports.
What is seen at the ports and registers is defined in the interface
specification (``interface.rst``). This document describes how the
implementation produces it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Contents
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - datapath, tables, merge, registers, counters, pass-through
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring node

The two modes are ``func`` and ``shift``. In ``shift`` the constraints hold
``scan_en`` at 1 by case analysis and both clocks run at 100 MHz. Every scan
chain stays inside one clock domain, so no lockup latch is needed. Chains 0 to
14 are on ``clk`` and chain 15 is on ``ring_clk``. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the ``frs_clock_gate`` wrapper, with the SE
pin driven by ``scan_en``.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes through a
two-flop synchronizer (``frs_sync``) clocked in its own domain and is then used
as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Both clocks must therefore run while their resets are asserted. Datapath
registers whose value does not matter after reset get no reset. The
pass-through has no reset at all, so a reset of this slice never cuts the
neighbours' traffic. The behaviour of a reset of either domain alone is given
in the interface specification.

Pipeline
--------

The datapath carries one descriptor per cycle and does not stall in steady
state. Edges are counted from the edge at which the descriptor transfers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 0
     - input register with one skid entry, timestamps, reorder buffer slot
     - ``frs_ingress``
   * - 1 to 4
     - fold, four mix stages, bucket, tag and dedup index at edge 4
     - ``frs_hash``
   * - 5
     - dispatch register of the target bank
     - ``frs_dispatch``
   * - 6
     - queue, or bypass into the bank's issue register
     - ``frs_flow_bank``, ``frs_dedup_bank``
   * - 7
     - SRAM read
     - ``frs_sram``
   * - 8
     - read data register
     - bank unit
   * - 9
     - compare, way select and merge, SRAM write, result register
     - bank unit
   * - 10
     - result into the reorder buffer, copy-map address loaded directly when the
       result is the head
     - ``frs_merge``
   * - 11
     - copy-map read
     - ``frs_sram``
   * - 12
     - decision register drives ``dec_data``
     - ``frs_merge``
   * - 13
     - earliest transfer of the decision
     -

Latency is counted from the edge at which the descriptor transfers to the edge
at which its decision can transfer. Without bank contention it is 13 cycles,
against the specification's limit of 14. The one cycle of margin comes from the
head bypass at edge 10. Without it the result would wait one edge in the
reorder buffer before the copy-map address register is loaded.

Hash
----

The fold and the four mix stages follow *Fast Reconfigurable Hash Functions for
Network Flow Hashing in FPGAs*, Section III-A (fold) and Section IV-B
(reconfigurable function), with this design's own rotations and constants as
listed in the interface specification. Each stage is one 32-bit add, XOR and
fixed rotation with a four-way multiplexer for the configuration, which keeps
every stage well inside one cycle at the slow corner. The flow bank is chosen by
range reduction, ``(bucket[15:8] * N) >> 8``, which needs no divider and reduces
to ``bucket[15:13]`` for the planned eight banks. The configuration changes only
by a flush, so every descriptor in the pipeline sees one configuration.

Flow table
----------

The table has ``FLOW_BANKS`` banks (6 in this build, accepted range 6 to 10),
each a ``fakeram7_256x256`` behind the ``frs_sram`` wrapper. A row is one
two-way bucket of 128-bit entries. Every lookup is one read-modify-write. The
macro has a single port, so an access costs one read cycle and one write cycle.

The merged row is written at the edge that ends its compare cycle (edge 9), and
the issue logic never starts a read into a cycle that is reserved for a write.
A read of a row that an older access has read but not yet written takes the
merged row from a forwarding register in place of the SRAM data. Only one older
access can be unwritten at a time, so one forwarding register per bank is
enough. Lookups of one bank are issued in acceptance order, and results of one
bank leave in request order.

With uniform hashing each of the eight banks receives one descriptor every
eight cycles. Each access takes two port cycles, so the lookups use 0.25 of a
flow bank port.

Dedup filter
------------

The filter uses four ``fakeram_256x64`` banks with the same pipeline, write slot
and forwarding as the flow table. The bank is ``dindex[9:8]`` and the row is
``dindex[7:0]``. A duplicate leaves the entry unchanged and every other
descriptor overwrites it, so each dedup lookup is also one read-modify-write.
With four banks each bank receives one descriptor every four cycles, and the
lookups use 0.5 of a dedup bank port.

The filter holds 1,024 entries. At one new signature per cycle an entry is
overwritten after about 1,024 cycles, so a repeat that arrives later is likely
missed whatever window is programmed. The ``dedup`` bench run measures the catch
rate against the delay of the repeat.

Front-end hold
--------------

Six descriptors can be between the input register and the queues (the input
register, four hash stages and a dispatch register), and every one of them can
target the same bank. Lowering ``desc_ready`` alone would leave all six to
arrive at a full queue. The input register, the hash stages and the dispatch
registers therefore stall together on one registered ``hold``. While it is
high, nothing advances in edges 0 to 5 and a dispatch register keeps its
request without presenting it again. ``desc_ready`` is itself a register, and
the skid entry of the input register keeps a descriptor that arrives in the
cycle in which the hold takes effect.

Each bank reports its queue occupancy from a register, and the hold is a
register too. When the hold is computed, two more descriptors can still be on
their way to a queue: the one that its dispatch register presents, and the one
loaded into that dispatch register at the edge at which the hold rises. The
hold is raised when any flow or dedup queue has fewer free entries than the
descriptors still on their way to it. It therefore rises only when a queue is
within one entry of full.

The queue depths are chosen so that the hold does not rise in uniform traffic
at full rate. A bank serves one lookup in each two-cycle slot. The queue grows
by one entry in a slot only when two descriptors arrive in it, and shrinks when
none does. In a birth and death model of the queue (an estimate that ignores the
scan) the chance of holding n or more entries therefore falls by the ratio of
those two probabilities for each entry.

.. list-table::
   :header-rows: 1

   * - Queue
     - Arrival per cycle
     - Two arrivals in a slot
     - No arrival in a slot
     - Ratio per entry
     - Entries
     - Hold at
     - Chance per slot (estimate)
   * - flow
     - 1/8
     - 1/64
     - 49/64
     - 1/49
     - 8
     - 7
     - 1.5e-12
   * - dedup
     - 1/4
     - 1/16
     - 9/16
     - 1/9
     - 10
     - 9
     - 2.6e-9

Over a steady window of 20,000 cycles (10,000 slots) this gives an expected
1e-7 hold events from the eight flow queues and 1e-4 from the four dedup
queues. A four-entry flow queue, held at three entries, would expect about 0.7
events in the same window.

One flow sent back to back fills its bank's queue, and the hold then slows the
front end to that bank's rate of one descriptor every two cycles. Nothing is
lost, and the ``same_flow`` bench run checks it.

Merge and copy-map
------------------

A 32-entry reorder buffer is allocated at edge 0 and released in order. It holds
the flow and dedup results of each descriptor. A slot is held from edge 0 to its
release at edge 10 at the earliest, so about ten slots are in use at full rate
without contention. The remaining 22 slots absorb bank queue waits and
``dec_ready`` stalls before acceptance stops.

A full reorder buffer lowers ``desc_ready`` and does not raise the hold.
Descriptors already accepted keep moving to their lookups, so their wait before
the lookup stays bounded (see Ageing), whatever ``dec_ready`` does.

The copy-map table is one ``fakeram7_256x32``, read once for each released
decision at edge 11. A decision reaches the decision register two edges after
its release, so an output buffer of three entries behind the decision
register keeps decisions while ``dec_ready`` is low. The head is released only
when that buffer has room for every decision already released, counted without
the decision that may leave in the same cycle. The third entry pays for keeping
``dec_ready``, which arrives late from the port, off the release logic and its
fanout to the reorder buffer. Ring accesses to the
copy-map and the post-reset clear take single cycles of the same port.

Ageing
------

Expiry is judged against the descriptor's own flow time, captured at edge 0. A
background scan in each flow and dedup bank keeps entries from outliving the
wrap of their time base. Each bank has a scan pointer, and a scan access is an
ordinary read-modify-write with the same write slot and forwarding as a lookup.
A scan is issued in a cycle in which no lookup wants the port. If a lookup read
wants the scan's write slot, the scan write is dropped. A row counts as visited
only when its write completes, so a dropped row is scanned again.

The scan does not erase an expired flow entry. It marks it aged (valid cleared,
TCP state 7, contents kept), and a lookup treats an aged way exactly like an
expired one. The scan marks a flow entry only when its age against the current
flow time exceeds ``FLOW_TIMEOUT`` by 256 ticks, and a dedup entry only when its
age exceeds ``DEDUP_WINDOW`` by 256 ticks. The margin covers the longest wait
between acceptance and lookup, which is bounded as follows (an estimate for the
worst case).

.. list-table::
   :header-rows: 1

   * - Part of the wait
     - Cycles
   * - front end, edges 0 to 6
     - 6
   * - five descriptors ahead in the front end, each waiting at most four cycles
       for queue room
     - 20
   * - ten requests ahead in a dedup queue and one in service, each at most four
       cycles when behind-schedule scans take every other access
     - 44
   * - total
     - about 70

The reorder buffer never holds a descriptor back from its lookup, so this bound
is independent of ``dec_ready``. A tick is never shorter than a cycle, so the
wait is under 256 ticks at any prescaler setting. An entry that the scan marks
is therefore already expired for every descriptor still waiting, and no
decision depends on when the scan passes.

Every row of every bank is visited at least once in a quarter of the wrap of
its time base: 1,024 flow ticks for a flow bank and 16,384 dedup ticks for a
dedup bank. A bank kept busy by lookups would never give the scan an idle
cycle. A scan that is behind this schedule is therefore issued ahead of queued
lookups and reserves its write slot. The settings are bounded so that an entry
is always marked before its age can wrap.

.. list-table::
   :header-rows: 1

   * - Time base
     - Wrap (ticks)
     - Largest setting
     - Largest age when marked (setting + 256 + schedule)
   * - flow
     - 4,096
     - ``FLOW_TIMEOUT`` 2,047
     - 3,327
   * - dedup
     - 65,536
     - ``DEDUP_WINDOW`` 32,767
     - 49,407

The scan costs port time in proportion to the tick rate. At a flow prescaler
of 0 (one tick a cycle) a flow bank must visit one row every four cycles,
which takes half of its port. With the flow lookups at 0.25 this leaves a flow
bank port at 0.75. A dedup bank at a prescaler of 0 visits one row every 64
cycles, which takes 1/32 of its port beside the lookups' 0.5.

The ``AGED_OUT`` counter counts an expired entry once, when the scan or a lookup
frees it. Its value at a given moment depends on when scans pass.

Flush
-----

A write to ``FLUSH`` lowers ``desc_ready``, waits until the reorder buffer has
released every accepted descriptor, clears every flow and dedup row in 256
cycles with all banks in parallel, switches the hash configuration and raises
``desc_ready`` again if ``enable`` is set. The same clear runs after a core
reset, where it also clears the copy-map. No lookup is issued during a clear,
and the clear resets the queues, forwarding registers and scan pointers.

Ring node and handshake
-----------------------

The ring node (``ring_clk``) registers one message each cycle. It takes a read
or write for its own slice off the ring when idle, and passes everything else
on. It hands each access to the core over a four-phase request and acknowledge
handshake. The ring side holds address, data and write flag stable and raises
the request. The core synchronizes it, serves the access, holds the read data
and the error flag stable and raises the acknowledge. The ring side
synchronizes that, captures the result and lowers the request, and the core
lowers the acknowledge when it sees the request low. Register accesses are
served at once. A copy-map access takes one cycle of the copy-map port.

The core also sends a ready level (out of reset and clear done) through a
synchronizer to the ring side. While it is low, the node refuses accesses with
opcode 3. When it falls while a request is waiting, the node withdraws the
request and answers it with opcode 3. After its reset and clear the core
serves nothing until it has seen the request low, so an access cut by a core
reset is never served afterwards. A ring reset drops the request, and the core
then lowers its acknowledge. The outcomes at the ports are listed in
the interface specification.

Pass-through
------------

``pt_in`` is registered in a column beside the west edge and again in a column
beside the east edge. The east register drives ``pt_out`` directly. The data
registers (bits 575:0) are loaded only with a valid word and are clock gated by
bit 576, while the valid register is loaded every cycle. The path between the
two columns crosses the whole outline in one cycle and is buffered only in the
channels and the spine.

Verification
------------

A SystemVerilog reference model (``tb/frs_model.sv``) predicts every decision
and ring response from the descriptor stream, the acceptance cycles and the
register writes. The self-checking testbench compares every decision with it,
checks that no decision is lost or added, checks the pass-through every cycle
and asserts that no queue overflows.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Content
   * - ``workload``
     - uniform flows with repeats, ageing on, prints ``FIGURE rate_permille`` over
       at least 20,000 cycles
   * - ``latency``
     - spaced descriptors, prints ``FIGURE latency_cycles`` handshake to handshake
   * - ``virus``
     - new flow every cycle, random keys and signatures, every table busy,
       random pass-through data, activity for power
   * - ``same_flow``
     - one flow and one signature at full rate, scan against lookup on one row
   * - ``backpressure``
     - random and directed ``dec_ready`` drops, a full reorder buffer
   * - ``ageing``
     - expiry at ``FLOW_TIMEOUT`` + 1 ticks, equal decisions under two scan loads,
       a descriptor waiting behind a full reorder buffer, a bank busy for more than
       a time wrap
   * - ``dedup``
     - window, same tap, dedup time wrap, catch rate against repeat delay
   * - ``flush``
     - configuration switch in mid-traffic
   * - ``core_reset``
     - core reset alone in mid-traffic with pass-through, a copy-map write waiting
       in the handshake, accesses in the first cycle after the reset
   * - ``ring_reset``
     - ring reset alone in mid-traffic, an access in the first cycle after it
   * - ``ring``
     - every register rule, counters, copy-map access, messages of other slices
   * - ``tcp``
     - TCP state table, non-TCP flows, not tracked

Two Murphi models, run by ``make model`` outside CI, check ownership, data,
order and deadlock at the smallest size at which requests collide.
``model/flow_bank.m`` follows one flow bank cycle by cycle with the front-end
hold, the queue, forwarding, the scan's write slot and the reorder buffer.
``model/ring_handshake.m`` covers the four-phase handshake with both resets.

Physical plan
-------------

Size and outline
~~~~~~~~~~~~~~~~

The register count is estimated per unit from the widths in the interface
specification.
A flow request carries the key (104 bits), row (8), flow time (12), rule (12)
and reorder slot (5), which is 141 bits. A dedup request carries signature (32),
tag (13), tap (2), dedup time (16), row (8) and reorder slot (5), which is 76
bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (estimate)
     - Basis
   * - flow bank units
     - 14,400
     - 8 x (queue 8 x 141, issue 141, read data 256, forwarding 256, result)
   * - dedup bank units
     - 3,900
     - 4 x (queue 10 x 76, issue 76, read data 64, forwarding 64, result)
   * - dispatch registers
     - 1,430
     - 8 x 141 + 4 x 76
   * - ingress and hash
     - 1,600
     - input and skid 2 x 176, four stages of 96 hash bits and the carried fields
   * - merge
     - 1,250
     - reorder buffer 32 x about 33, output buffer and decision register 4 x 64
   * - pass-through
     - 1,154
     - 2 x 577
   * - registers, counters, time bases, ring node
     - 600
     - six 32-bit counters, settings, prescalers, two 47-bit ring registers,
       handshake
   * - total
     - about 24,000
     -

Most of the cell area is flip-flops (the scan flop ``SDFHx1`` is 1.35 by
0.27 um, 0.36 um2). Taking the logic around them into account, the estimate is
0.5 um2 of cells per register, or about 12,000 um2 of standard cells. The first
synthesis measures it (measured in runs/).

.. list-table::
   :header-rows: 1

   * - Macro
     - LEF size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84
     - 2,793.00
     - 8
     - 22,344.00
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.24
     - 4
     - 2,808.96
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.12
     - 1
     - 351.12
   * - total
     -
     -
     - 13
     - 25,504.08

The outline is a rectangle of 3:2 with its long side east-west, at a starting
utilization of 52% (cells and macros over the core). It is fixed once from the
cell count of the first synthesis by

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.52
   W      = sqrt(1.5 * A_core)
   H      = W / 1.5

where A_cells is the synthesized cell area with every register counted as a
scan flop. With the estimate above, A_core is (12,000 + 25,504) / 0.52 =
72,123 um2, W is 328.9 um and H is 219.3 um, so the outline is near 330 by
220 um.

Floorplan
~~~~~~~~~

The eight flow banks stand upright (84 um tall) in four columns of two. Two
columns form the west field and two the east field, each stacked to 168 um.
The macro pins lie on the west edge of an unmirrored macro, on M4. In each
field the west column is therefore mirrored (MY) and the east column is placed
R0, so all four banks of a field face the channel between the two columns. That
channel holds their four bank units and the dispatch registers at its north end.
Macros are placed by a script that finds them by name, on the placement grid,
with halos that keep a routing ring around their pins.

A channel holds four bank units of about 1,800 registers each, 7,200 in all. At
0.5 um2 per register that is 3,600 um2 of cells, which at no more than 60%
density needs 6,000 um2. Over the 168 um height of the columns this is 35.7 um,
and with the macro halos the channel is about 38 um wide. The flip-flops alone
(7,200 x 0.36 um2 = 2,620 um2) would fill 71% of a 22 um channel. Each bank has
523 signal pins along its 84 um edge, one every 0.16 um or one in 3.3 M4 tracks
(0.048 um pitch). Every data bit crosses into the channel, and routing there is
judged by global-route overflow per layer (measured in runs/).

.. list-table::
   :header-rows: 1

   * - East-west span
     - Width (um)
   * - west pass-through column
     - about 3
   * - west field (MY column, channel, R0 column)
     - 33.25 + 38 + 33.25 = 104.5
   * - spine
     - 115
   * - east field (MY column, channel, R0 column)
     - 104.5
   * - east pass-through column
     - about 3
   * - total
     - 330

A pass-through column holds 577 flip-flops (577 x 0.36 um2 = 210 um2), which at
60% over 220 um is 1.6 um of cells. The columns are made wider than that to
take the input buffers and hold buffers, and the floorplan script sets their
final width.

The spine between the fields holds the ingress and hash units at the north,
beside the descriptor pins, and the dedup banks, copy-map, merge, ring node and
registers at the south, beside the decision and ring pins. The four dedup banks
stand in two columns of two, mirrored in the same way to face a channel of
their own. Their four bank units of about 1,000 registers each need
4,000 x 0.5 / 0.6 / 84 = 40 um of channel beside the 84 um of two stacked
dedup banks, so the dedup field is about 33.44 + 40 = 73 um wide and fits the
spine with the copy-map beside it. The remaining 52 um of core height, above
and below the flow columns, holds standard-cell rows.

Signals route on M1 to M7, and M8 and M9 carry only power. The pass-through
crosses the macro fields on M6, the only horizontal signal layer free over the
macros (M5 and M7 are vertical and the macros block M1 to M4). It crosses the
spine on M4 and M6, with repeaters only in the channels and the spine. Over the
macro fields the M6 power straps are spaced to leave tracks for it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``desc_valid``, ``desc_ready``, ``desc_data``
   * - south
     - ``dec_*``, ``ring_*``, ``slice_id``, clocks, resets, scan ports
   * - west
     - ``pt_in``, bit 0 at the south end, ascending to the north
   * - east
     - ``pt_out``, each bit at the height of the same bit of ``pt_in``

The 577 pass-through pins on a 220 um edge are spaced 0.38 um apart, which is
one in six M6 tracks (0.064 um pitch).

Clock tree
~~~~~~~~~~

``clk`` enters at the south centre and is built as a balanced tree from the
centre of the spine. The SRAM clock pins are clocked with the registers beside
them, not from a separate macro tree. Skew is held within 80 ps, and registers
on port paths lie within 30 ps of the mean arrival. ``ring_clk`` drives only the
ring node at the south of the spine. Scan chains are stitched by placement. The
15 chains on ``clk`` hold about 1,600 flops each.

Only the cells that the slow corner needs are SLVT, within the specification's
32% of cells.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid uses the M1 and M2 rails, M5 and M6 straps over the standard cells, M5
straps over the macros that reach their M4 supply pins, M7 straps, and wide M8
and M9 straps under the bump array. Over the channels the straps use the
ordinary pitch.

The bumps are on a 50 um pitch with VDD and VSS alternating in a checkerboard.
The array is centred on the outline, with its outer rows and columns within
25 um of each edge. The number of bumps along a side of length L is the
smallest n with 50 (n - 1) >= L - 50, which gives 7 columns and 5 rows for a
330 by 220 um outline. An array that started at (25 um, 25 um) would leave
strips up to 55 um wide without a bump on the east and north sides. The flow
generates the positions from the outline with the grid. Each bump is taken as a
16 um square landing pad and is given to signoff as feed points on the M9
straps inside that square.

IR budget and power
~~~~~~~~~~~~~~~~~~~

The specification limits static drop to 3% per rail at 1.25 times the
power-virus power. Static drop is linear in current, so this is 3 / 1.25 =
2.4% at the power-virus power, the figure in ``signoff/frs.limits.toml``.
The power and drop checks of signoff run at its power corner, which is the
typical corner unless ``[power]`` names another, and ``signoff/frs.toml`` names
none. The percentage is therefore taken of the TT supply of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Reference
     - Supply (V)
     - Limit (mV)
   * - 3% at 1.25 times the virus power, TT
     - 0.70
     - 21.0
   * - 2.4% at the virus power, TT (as judged)
     - 0.70
     - 16.8
   * - 2.4% at the virus power, SS (for comparison)
     - 0.63
     - 15.1

The SRAM share of the power is the specification's estimate at one access per
cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW, estimate)
     - Count
     - Total (mW)
   * - ``fakeram7_256x256``
     - 2.5
     - 8
     - 20.0
   * - ``fakeram_256x64``
     - 0.9
     - 4
     - 3.6
   * - ``fakeram7_256x32``
     - 0.6
     - 1
     - 0.6
   * - total
     -
     - 13
     - 24.2

The kit's Liberty views of these macros also carry an internal energy of
1.345 pJ on each edge of the clock pin. At 1 GHz that is 2.69 mW per macro and
35 mW for the thirteen, more than the whole estimate above. The flow therefore
gives signoff run-time copies of the views (under build/) without that energy,
and the estimate is added once per instance. Figures for power and drop rest on
this estimate for the SRAM share and are marked as estimates. The power-virus
power and the drop are measured in runs/.

Hand-off
~~~~~~~~

The views for the top level are the GDS, the LEF abstract, Liberty per corner,
the netlist, SPEF, SDC, the pin order and the IR map. They are described in
the integration notes (``integration.rst``).
