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
specification. This document describes how the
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

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, driven in phase by the tester, and ``scan_en`` is timed as an input
on ``clk`` into every SE pin and clock gate, those of chain 15 on ``ring_clk``
included, for setup and hold. Every scan
chain stays inside one clock domain, so no lockup latch is needed. Chains 0 to
14 are on ``clk`` and chain 15 is on ``ring_clk``. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the ``frs_clock_gate`` wrapper, with the SE
pin driven by ``scan_en``.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes through a
two-flop synchronizer (``frs_sync``) clocked in its own domain and is then used
as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
A synchronous clear takes effect only after the first edge in reset, so
``desc_ready``, ``dec_valid`` and ``ring_out_valid`` are also gated by the
synchronized reset, to keep every transfer off that edge.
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
range reduction, ``(bucket[15:8] * N) >> 8``, which needs no divider. With six
banks, four banks take 43 of the 256 values of ``bucket[15:8]`` and two take 42.
The configuration changes only by a flush, so every descriptor in the pipeline
sees one configuration.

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

With uniform hashing each of the six banks receives one descriptor every six
cycles (at most 43 in 256 cycles, from the range reduction). Each access takes
two port cycles, so the lookups use 1/3 of a flow bank port (0.34 at most).

A lookup that closes a TCP flow frees its way (interface specification,
"Closing flows"). In each way the compare stage decodes

.. code-block:: text

   closing_hit = update && compare_tcp && (RST || (FIN && way_state == 3))
   closing     = closing_hit || (insert && compare_new_state == 4)

and forces the merged entry after the way select. The hit term reads
the flags and the stored state instead of the next state (``way_next == 4``),
which arrives late through the state table. The two agree because under this
rule no valid entry holds state 4. The valid bit becomes ``(insert || live) &&
!closing`` and each of the three state bits is OR-ed with ``closing``, which
gives state 7. These gates follow the select, which keeps the closing term off
the path through the state table. The bank's aged count adds ``closing_hit`` to
each way's expired flag. A lookup in the compare stage always writes, because a
dropped write follows only a scan and a clear starts only with the bank empty
(an assertion in the bank checks this), and an expired way is never a hit, so
the count stays within its two bits. Forwarding needs no change because the
forwarding register holds the merged row, so a lookup right behind a closing
one finds the aged way. The rule adds to the write-data loop the decode of
``way_state == 3``, the gates of ``closing_hit`` and ``closing`` and the gate
of each valid or state bit.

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
request without presenting it again. ``desc_ready`` comes from a register, and
the skid entry of the input register keeps a descriptor that arrives in the
cycle in which the hold takes effect. The clock gates of the input register
and the skid entry are enabled from registers alone (the hold and the skid
entry's valid), never from ``desc_valid``: the input register loads in every
cycle without a hold and the skid entry in every cycle of a hold while it is
empty, and a word loaded without a descriptor is never marked valid.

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
     - 1/6
     - 1/36
     - 25/36
     - 1/25
     - 8
     - 7
     - 1.6e-10
   * - dedup
     - 1/4
     - 1/16
     - 9/16
     - 1/9
     - 10
     - 9
     - 2.6e-9

Over a steady window of 20,000 cycles (10,000 slots) this gives an expected
1e-5 hold events from the six flow queues and 1e-4 from the four dedup queues.
A four-entry flow queue, held at three entries, would expect about 4 events in
the same window.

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

The scan costs port time in proportion to the tick rate. It visits two rows in
every seven scan ticks, and a visit takes two cycles of the port when it has an
entry to age and one otherwise. At a flow prescaler of 0 (one tick a cycle) the
scan therefore takes up to 4/7 of a flow bank's port, and with the flow lookups
at 1/3 the port is busy up to 19/21 of the time. A dedup bank at a prescaler of
0 visits one row every 56 cycles, which takes up to 1/28 of its port beside the
lookups' 0.5.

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
beside the east edge. The east register drives ``pt_out`` through its output
inverter alone. The west registers, data and valid, load in every cycle. The
east data registers (bits 575:0) are loaded only with a valid word, clock gated
by the west valid register, so ``pt_out`` changes only with a valid word. The
west column is not gated: a gate enabled straight from ``pt_in[576]`` needs the
valid about 65 ps ahead of the data, since the gate's clock arrives ahead of
its registers spread along the edge (run cts-1), while both enter with the
same input delay. The path between the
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
     - spaced descriptors, prints ``FIGURE latency_cycles`` handshake to handshake,
       13 cycles through every flow bank and every dedup bank
   * - ``virus``
     - new flow every cycle, random keys and signatures, every table busy,
       random pass-through data, activity for power
   * - ``same_flow``
     - one flow and one signature at full rate, scan against lookup on one row, a
       stream into each dedup bank (27 accepted before ``desc_ready`` falls, then
       at least 0.48 a cycle), and in every bank lookups that take the write of
       every scan visit: latency 13 until the scan is 16 visits behind, and a
       lookup held back within two visits after that (also alone as
       ``+test=scan_schedule``)
   * - ``backpressure``
     - random and directed ``dec_ready`` drops, a full reorder buffer, a stream
       into each flow bank (23 accepted before ``desc_ready`` falls, then at least
       0.48 a cycle)
   * - ``ageing``
     - expiry at ``FLOW_TIMEOUT`` + 1 ticks, equal decisions under two scan loads,
       a descriptor waiting behind a full reorder buffer, a bank busy for more than
       a time wrap, scan writes dropped by lookups with ``AGED_OUT`` read against
       its bounds
   * - ``dedup``
     - window, same tap, dedup time wrap, catch rate against repeat delay, scan
       visits whose write a lookup takes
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
     - 10,800
     - 6 x (queue 8 x 141, issue 141, read data 256, forwarding 256, result)
   * - dedup bank units
     - 3,900
     - 4 x (queue 10 x 76, issue 76, read data 64, forwarding 64, result)
   * - dispatch registers
     - 1,150
     - 6 x 141 + 4 x 76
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
     - about 20,500
     -

Most of the cell area is flip-flops (the scan flop ``SDFHx1`` is 1.35 by
0.27 um, 0.36 um2). Taking the logic around them into account, the estimate is
0.5 um2 of cells per register, or about 10,250 um2 of standard cells. The first
synthesis at six banks counted 23,388 flip-flops and 12,085 um2 of cells, and
13,790 um2 once the scan flops were swapped in, which is 0.59 um2 per register
(run synth-1).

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
     - 6
     - 16,758.00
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
     - 11
     - 19,918.08

The outline is a rectangle of 3:2 with its long side east-west, at a starting
utilization of 52% (cells and macros over the core). It is fixed once from the
cell area of the first synthesis by

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.52
   W      = sqrt(1.5 * A_core)
   H      = W / 1.5

where A_cells is the synthesized cell area with every register counted as a
scan flop. With the estimates above, A_core is (10,250 + 19,918) / 0.52 =
58,015 um2, W is 295.0 um and H is 196.7 um.

The first synthesis fixed the outline (run synth-1). With 13,790 um2 of cells
in the scan netlist and 19,911 um2 of SRAM, A_core is 64,811 um2. The core is
311.742 by 207.9 um, a whole number of sites and rows, and with a margin of
1.08 um on every side the die is 313.902 by 210.06 um. The SRAM area of
run synth-1 is 7 um2 below the LEF total in the table above, which changes the
core by 13 um2 and leaves the outline as it is.

At six banks the placed design holds 95,914 instances (86,694 cells, 9,209
taps and end caps and 11 SRAMs, run place-1), about 96,000 against an early
estimate of 50,000. The estimate was low because every ASAP7 flip-flop has only
a QN output, so about 16,500 inverters come with the flops, and the queue read
multiplexers and the key compares add about 19,000 NAND2 and OA211 cells
(run synth-1). One flow bank costs about 8,300 cells. At eight banks the
placed design would pass the ceiling of 100,000 cells in the specification's
limits, and six is the count in the accepted range that comes nearest the
estimate.

Floorplan
~~~~~~~~~

The six flow banks stand upright (84 um tall) in two fields of three, one at
each side of the core. A field has a column of two banks at its outer side and a
column of one at its inner side, where the lone bank is placed at the north end
to leave the south of the spine wide. The macro pins lie on the west edge of an
unmirrored macro, on M4. In each field the west column is therefore mirrored
(MY) and the east column is placed R0, so all three banks face the channel
between the two columns, which holds their bank units. The columns stand from
19.44 to 189.84 um, and the two banks of a column are 2.4 um apart (a 2.16 um
gap rounded up to the macro grid below).

Macros are placed on the site grid, at heights that are multiples of 2.16 um.
That is both a row boundary (eight rows) and 45 M4 tracks, so the macro pins
lie on M4 tracks. Standard-cell rows are cut 1.08 um around every macro and
3.24 um along every pin edge, which leaves the pins a routing ring on M2 to M4.

The floorplan script sizes both flow channels from the cell area of the three
bank units of one field, read from the netlist, by

.. code-block:: text

   W_channel = 1.10 * A_units / (0.60 * 170.16) + 2 * 3.24

where 170.16 um is the height of a column of two (2 x 84 + 2.16), 0.60 is the
highest channel density and 3.24 um is the pin keep-out on each side. The factor
1.10 covers the repair buffers, hold buffers and clock tree that are added
after the floorplan. The result is rounded down to the 0.054 um site and
widened by one site, and is never less than 20 um. With about 1,280 um2 per bank
unit (run synth-1) this is 1.10 x 3,840 / 102.1 + 6.48 = 47.9 um. The script
gave 47.95 um for the netlist of run place-1, where the flow channels were
filled to 40.2% and 39.0% of their free row area.

Each bank has 523 signal pins along its 84 um edge, one every 0.16 um or one in
3.3 M4 tracks (0.048 um pitch). Every data bit crosses into the channel. The
trial global route of run place-1 had no overflow on M2 to M7.

.. list-table::
   :header-rows: 1

   * - East-west span (run place-1)
     - From x (um)
     - Width (um)
   * - core margin
     - 0
     - 1.08
   * - west pass-through strip
     - 1.08
     - 5.40
   * - gap
     - 6.48
     - 2.16
   * - west field, MY column of two
     - 8.64
     - 33.25
   * - west flow channel
     - 41.89
     - 47.91
   * - west field, R0 column of one
     - 89.80
     - 33.25
   * - gap
     - 123.05
     - 2.16
   * - spine, north of the lone banks
     - 125.21
     - 63.41
   * - gap
     - 188.62
     - 2.16
   * - east field, MY column of one
     - 190.78
     - 33.25
   * - east flow channel
     - 224.03
     - 47.91
   * - east field, R0 column of two
     - 271.94
     - 33.25
   * - gap
     - 305.19
     - 2.23
   * - east pass-through strip
     - 307.42
     - 5.40
   * - core margin
     - 312.82
     - 1.08
   * - total
     -
     - 313.90

Column positions are snapped to the site grid, so the channels are 47.91 um
between the macros and the east gap is 2.23 um. Below the lone banks (under
105.84 um) the spine widens to the inner edges of the empty inner columns, from
91.96 to 221.87 um.

The four dedup banks stand low in the south spine, 10.8 um above the die edge,
in two columns of two. As in the flow fields the west column is mirrored (MY)
and the east column is R0, so they face a channel of their own. Its width comes
from the same formula with the area of the four dedup bank units, a column
height of 2 x 42 + 2.16 = 86.16 um and a floor of 16.2 um. The units are larger
than first estimated (about 700 um2 each against 500 um2), and the script gave
66.53 um for run place-1, where the dedup channel was filled to 58.0%. The
copy-map table is placed R0 16.2 um east of the dedup banks at the same height,
with its pins facing the merge logic in the gap. The dedup banks, their channel
and the copy-map take 124.5 um of the 129.9 um south spine, centred in it.

Standard cells are placed freely. The pins draw the ingress and hash units to
the north of the spine and the merge, ring node and registers to the south.
The strips of core below and above the flow columns, 18.4 and 19.1 um tall,
hold standard-cell rows.

Each pass-through data register is placed at the height of its own pins, so
that every bit can cross the block on one M6 track. A register stands in the
row at its pin's height, one ``SDFHx1`` (1.35 um) wide, 1.08 um inside the core
edge, in the 5.4 um strip left on each side for the pass-through. Because the
pins are further apart than a row, every row holds at most one of them. The
valid registers and the two clock gates are placed by the placer.

Signals route on M1 to M7, and M8 and M9 carry only power. The pass-through
crosses the flow fields on M6, the only horizontal signal layer free over the
macros (M5 and M7 are vertical and the macros block M1 to M4). Repeaters can
be placed only in the channels and the spine. Over the flow banks the M6 power
straps are four times as far apart as elsewhere to leave tracks for it.

Spare cells
~~~~~~~~~~~

Groups of spare cells let a late functional change be made in metal only. The
changes this block is likely to get touch the merged word that a flow bank
writes back (valid bit, TCP state, last-seen time and copy-map index), the TCP
state table, the dedup decision, the decision word in the merge and the
counters read over the ring. ``flow/spare_cones.py`` counts the cells in the
fan-in of those registers, by level from the D pin, in the synthesized
netlist (run route-9).

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Level 1 of the cone
     - Gates in levels 1 and 2 per register
     - Copies of one change
   * - flow bank write-back (``u_forward_hold.q``)
     - 288
     - AO 207, OA 36, OAI 21, AOI 12, NAND 9, INV 3
     - 3.8
     - 12 (six banks, two ways)
   * - TCP state (``res_tcp``, ``u_compare.q[2:0]``)
     - 36
     - AOI 13, BUF 12, OA 6, AO 5
     - 3.3
     - 12
   * - dedup decision (``direct``, ``forward``)
     - 16
     - AND 5, BUF 4, INV 2, OAI 2, NOR 1, OR 1, AO 1
     - 2.6
     - 4
   * - merge decision word (``out_word``)
     - 256
     - AO 227, OA 29
     - 4.0
     - 1
   * - ring counters (``u_regs``)
     - 192
     - AND 190, NOR 2
     - 3.7
     - 1 for each counter

A typical change is one decode term and one and-or gate for each bit that it
alters, with an inverter for a negated flag. A new TCP transition, for
example, needs a NAND3 or OA21 for its condition and up to three AO21 or OA21
for the next-state bits, four to six gates in each of the twelve copies. A
new qualifier on the dedup decision or on a counter's enable is a NAND2 or
AND-OR gate and an inverter per copy. No cone holds a multiplexer (the kit has
none), and XOR appears only in the counters' sum bits. Each group therefore
holds one such change with cells left over, and a change made in every bank
takes one or two groups in each bank's region.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Per group
     - Serves
   * - ``INVx1``, ``INVx2``
     - 1 each
     - negated flags, the select of a multiplexer
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``
     - 1 each
     - decode terms, enables
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA21x2``
     - 1 each
     - the and-or gates that drive most D pins above
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with one inverter
   * - ``XOR2x1``
     - 1
     - counter and parity bits
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - drive after a long leg of wire
   * - ``SDFHx1``
     - 1
     - a new register
   * - ``TIELOx1``
     - 1
     - ties every input of the group

The cells are LVT, the flops' threshold, because a metal change cannot alter
a threshold. Every input of a group is tied to its own ``TIELOx1``, whose
output a change cuts on M1 or M2, and every output is left open. The spare
cells and the tie nets are ``dont_touch``, so that no repair, resizing or
buffer removal takes them.

The reach of a group follows from the delay that a one-gate change adds. The
change routes a leg of wire from the old driver to the spare and another from
the spare to the old load. At SS, with the flow's signal wire of 32.3 ohm and
0.173 fF per um, the netlist's usual driver (RVT ``NAND2x1``, 6.40 ps/fF
rising) and the spare (LVT ``NAND2x1``, 5.09 ps/fF), two legs of length d
add

.. code-block:: text

   t = t_gate + (6.40 + 5.09) * 0.173 * d + 32.3e-3 * 0.173 * d^2
     = 28 + 1.99 d + 0.0056 d^2   ps

which is 81 ps for d = 25 um, 8% of the period, with about 20 ps left for the
slower edge that the longer wire gives the next gate. On route-9's final
database and extraction, 98.2% of the 20,703 D pins of the flow banks, dedup
banks, dispatch, merge and registers had at least 100 ps of functional setup
slack at SS (``flow/frs/endpoint_slack.tcl``). Every register of those units must
therefore have a spare group within 25 um (Manhattan, to the group's centre),
and ``tests/check_floorplan.py`` holds the placed design to it.

``flow/frs/spares.tcl`` places the groups after global placement, ahead of
repair and legalization. It takes the registers of those units from the
placed netlist, and on a 20 um lattice it puts a group at the register
nearest the centre of every lattice cell that holds any of them. A group is
added at any register still more than 22 um from a group, which leaves 3 um
for legalization. A 40 um lattice covers the rest of the standard-cell area
wherever no group lies within 40 um of its centre. A group is named after the
unit of most registers in its cell (``spare_flow_bank3_04``), and its cells
are numbered in the order of the table above, with ``_tie`` for the tie cell and
``_lo`` for its net (a net named like a cell makes the netlist unreadable to
Yosys).

In run route-10 this gave 99 groups, 90 on the fine lattice and 9 on the
coarse one, with none needed to fill in: 1,485 cells and 173.2 um2, which is
1.7% of the 87,475 core cells and 1.1% of the cell area after placement. The
farthest register lay 20.2 um from its group. Legalization moved no spare
cell far enough to matter, and placement repair resized and inserted exactly
what it did without spares (22 cells and 219 buffers).

The merged row of each flow bank's compare stage is the bank's
read-modify-write loop: it is the macro's write data and feeds the forward
decision of the next access, and a change there is the hardest to carry in
metal. Each way (six banks, two ways) therefore gets a group of its own,
placed at the centre of its merged bits' drivers and write-data gates, with
cells for a change the size of the closing-flow rule (about five gates of
decode and one gate spliced into each merged bit): ``INVx1`` x2, ``NAND2x1``
x2, ``NOR2x1``, ``NAND3x1``, ``NOR3x1`` x2, ``AOI21x1`` x2, ``AO21x1`` x2,
``AND2x2`` x3, ``OR2x2`` x3, ``AO22x1`` and ``BUFx2``, with their own
``TIELOx1``. ``make spares`` reports for each such group the leg from every
merged bit to its write-data gate and the detour through the group.

A spliced gate adds its delay and its detour to the path through the merged
bit, toward the macro and toward the forward decision, so the slack that
decides is that of the merged bit and not the slack at a D pin
(``flow/frs/merge_slack.tcl``, ``make merge-slack``). With the reach formula
above, one gate and a detour of d um cost 28 + 1.99 d + 0.0056 d^2 ps. The
figure must come from a final database, because the estimate at global route
runs about 60 ps under it.

In run release-1.3, placement gave 112 groups (12 of them at the compare
stages) and 1,752 cells. On its final database the detour through each
compare-stage group is 9.8 um at most (``make spares``).

The spare flops have their clock tied like their other inputs and are on no
scan chain. A flop on the tree would load its leaf and enter the skew and
port-skew figures without use, and the tree builder would have to connect a
``dont_touch`` register. An engineering change joins a flop's ``CLK`` to the nearest leaf net of the
tree, ``SE`` to ``scan_en`` and ``SI`` and ``QN`` into the chain beside its
nearest chained register, as the integration notes describe.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Ports
   * - north
     - M5
     - 0.48
     - ``desc_valid``, ``desc_ready``, ``desc_data``, centred on the die
   * - south
     - M5
     - 0.384
     - ``ring_in_*``, ``ring_out_*``, ``slice_id``, ``ring_rst_n``,
       ``ring_clk`` and scan chain 15 to the west, ``clk`` at the centre, then
       ``rst_n``, ``scan_en`` and ``dec_*`` to the east
   * - south
     - M5
     -
     - ``scan_in[k]`` and ``scan_out[k]`` 0.48 um either side of the middle of
       the strip of chain k (k = 0 to 14)
   * - west
     - M6
     - 0.32
     - ``pt_in``, bit 0 at 12.816 um, ascending to bit 576 at 197.136 um
   * - east
     - M6
     - 0.32
     - ``pt_out``, each bit at the height of the same bit of ``pt_in``

The pass-through pins take one in five M6 tracks (0.064 um pitch) and are
centred on the edge. The descriptor pins take one in ten M5 tracks and the
south pins one in eight (0.048 um pitch).

Clock tree
~~~~~~~~~~

``clk`` enters at the south centre and is built as a balanced tree from the
centre of the spine. The SRAM clock pins are clocked with the registers beside
them, not from a separate macro tree: each SRAM clock pin is driven by its own
BUFx12 beside the pin, fed from the net that clocks the nearest clock gate of
its unit, so that the pin's 25 fF and its wire stay off that net. The tree
builder makes no sink clusters for a gated clock of fewer than about 200
registers, so a leaf buffer that drives only registers is moved to the centre
of its registers after the tree is built. A register on a net that also drives
tree buffers is moved behind a BUFx8 of its own at the registers' centre.

The branches are then balanced at the slow corner with placement parasitics
against the mean arrival of all registers. A clock gate whose registers arrive
more than 15 ps early drives its branch through BUFx4 delay steps, in up to
three rounds, and a leaf buffer whose registers arrive more than 15 ps early is
then followed by a BUFx4 delay step, in up to two rounds. No branch is moved
nearer the root, because in clock-tree trials a gate moved up a level came out
later and many leaves moved up loaded the upper nets and delayed the whole
tree. Registers on port paths lie within 30 ps of the mean arrival. The
specification's skew limit of 80 ps over all registers is not met: gate
branches that the tree builder's own latency balancing makes late cannot be
reached by delay steps, and they set the spread (run route-4).

Long wires are cut at 100 um by repair after the tree, against the 173 um
that repair would allow from the placement estimate, because routed slew at
the slow corner came out about twice that estimate on long one-load nets. ``ring_clk`` drives only the
ring node at the south of the spine. Scan chains are stitched by placement in
strips of equal flop count from west to east. The 15 chains on ``clk`` hold
about 1,550 flops each.

Only the cells that the slow corner needs are SLVT, within the specification's
32% of cells (3.3% in run place-1).

After routing, the ECO stage reads the layout at TT alone, on its own
extraction, and gives every clock net with a register or macro clock pin
over 55 ps an SLVT driver of the same size (``flow/frs/clock_slew.tcl``);
signoff limits those pins to 60 ps at TT. The swap keeps the driver's
footprint and so every wire. In run release-1.3 it took one leaf buffer, whose
farthest register lay 64 um from it, from 60.13 to 57.54 ps.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid runs from the M1 and M2 rails to M8 and M9 straps under the bump
array. VDD and VSS alternate on every strap layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     -
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - everywhere, and across the M4 supply pins of every SRAM
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - over the standard cells and the dedup and copy-map macros
   * - M6
     - 0.288
     - 0.096
     - 21.6
     - over the flow banks
   * - M7
     - 0.544
     - 0.576
     - 10.8
     - everywhere
   * - M8
     - 1.6
     - 3.4
     - 10.0
     - horizontal, aligned to the bump rows
   * - M9
     - 1.6
     - 3.4
     - 10.0
     - vertical, aligned to the bump columns

Vias connect M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9,
and each SRAM's M4 pins to M5. The M6 to M7 vias use a cut pitch of 0.078 um
and the M8 to M9 vias 0.114 um, because the tool's default via arrays break the
cut spacing rules above M6. The SRAM grids keep the core grid 1.08 um from
the macros' sides and 0.54 um from their top and bottom edges. The rows end
1.08 um from a macro, so the rail on the edge of the row next to a macro lies
1.08 um from it; the smaller halo lets the core's M5 straps reach that rail
with their via stacks.

The bumps are on a 50 um pitch with VDD and VSS alternating in a checkerboard.
The number of bumps along a side of length L is the smallest n with
50 (n - 1) >= L - 50, which gives 7 columns and 5 rows for the 313.902 by
210.06 um die. The array is centred, so the first bump (VDD) is at
((313.902 - 6 x 50) / 2, (210.06 - 4 x 50) / 2) = (6.951, 5.030) um and the
last at (306.951, 205.030) um, and no bump is more than 7 um from an edge.
The M8 and M9 straps are offset so that the centres of two straps of each
supply lie under every bump. Each bump is taken as a 16 um square landing pad,
clipped at the die edge, and is given to signoff as feed points every 4 um
along the M9 straps of its own supply inside that square.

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
     - 6
     - 15.0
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
     - 11
     - 19.2

The kit's Liberty views of these macros also carry an internal energy of
1.345 pJ on each edge of the clock pin and 0.013 pJ on each input toggle. At
1 GHz the clock alone is 2.69 mW per macro and 30 mW for the eleven, more than
the whole estimate above. ``make sram-views`` therefore gives signoff run-time
copies of the views (under build/) without any internal energy
(``flow/sram_power_views.py``), and the estimate is added once per instance.
Timing, pin capacitance and leakage stay as the kit gives them. Figures for
power and drop rest on this estimate for the SRAM share and are marked as
estimates. In route-1 the virus run drew 53.7 mW at TT, 21.3 mW of it in the
SRAMs, and the drop was 0.86% on VDD and 3.57% on VSS (run route-1).

Hand-off
~~~~~~~~

The views for the top level are the GDS, the LEF abstract, Liberty per corner,
the netlist, SPEF, SDC, the pin order and the IR map. They are described in
the integration notes.
