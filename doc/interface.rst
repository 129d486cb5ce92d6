Interface specification
=======================

This document defines what is seen at the ports and registers of ``frs``. It is
complete enough to build a reference model from: every decision and every ring
response can be predicted from the descriptor stream, the cycles in which
descriptors are accepted and the register writes. Where two requests can meet on
one row, queue, register or memory port, the outcome is given, or the order is
stated to be free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - control ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - descriptor ready, a register gated by the synchronized reset
   * - ``desc_data``
     - in
     - 176
     - ``clk``
     - descriptor
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - decision valid, a register gated by the synchronized reset
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - decision ready
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - decision, driven by a register
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring message valid
   * - ``ring_in_data``
     - in
     - 47
     - ``ring_clk``
     - ring message
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring message valid, a register gated by the synchronized ring reset
   * - ``ring_out_data``
     - out
     - 47
     - ``ring_clk``
     - ring message, driven by a register
   * - ``slice_id``
     - in
     - 3
     - static
     - slice number on the ring
   * - ``pt_in``
     - in
     - 577
     - ``clk``
     - pass-through input: data 511:0, sideband 575:512, valid 576
   * - ``pt_out``
     - out
     - 577
     - ``clk``
     - pass-through output, same layout
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL and connected by the flow

Both valid/ready links transfer a word at a rising edge of ``clk`` at which
valid and ready are both high. A decision, once ``dec_valid`` is high, is held
with its data unchanged until it transfers. ``desc_ready`` may fall while
``desc_valid`` is low or high. The block takes no account of ``desc_data`` while
``desc_valid`` is low.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - source IPv4 address
   * - 63:32
     - destination IPv4 address
   * - 79:64
     - source port
   * - 95:80
     - destination port
   * - 103:96
     - IP protocol
   * - 111:104
     - rule copy-map index, used for a new or untracked flow
   * - 115:112
     - TCP flags: 112 SYN, 113 ACK, 114 FIN, 115 RST
   * - 147:116
     - payload signature
   * - 161:148
     - length in bytes (carried, not used by any decision)
   * - 163:162
     - tap ID
   * - 175:164
     - packet ID

The flow key is ``desc_data[103:0]``.

Decision
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - tool-port mask: the copy-map row at the decision's copy-map index, or 0 for a duplicate
   * - 43:32
     - packet ID
   * - 45:44
     - tap ID
   * - 48:46
     - TCP state after this descriptor
   * - 49
     - new flow
   * - 50
     - hit
   * - 51
     - duplicate
   * - 52
     - not tracked
   * - 60:53
     - copy-map index
   * - 62:61
     - hash configuration that placed this descriptor
   * - 63
     - the new flow took a way that held an expired or aged entry

Exactly one of bits 49, 50 and 52 is set. Bit 51 is independent of them. Bit 63
is set only with bit 49. Decisions leave in the order in which their
descriptors were accepted, one for each accepted descriptor.

Hash
----

The hash follows the structure of *Fast Reconfigurable Hash Functions for
Network Flow Hashing in FPGAs*: the five-tuple is folded to three 32-bit words
(Section III-A), which pass through four stages of addition, exclusive-or and
fixed rotation, with the rotation amounts and constants of each stage selected
by the configuration (Section IV-B). The functions and constants below are this
design's own.

The folded words are

.. code-block:: text

   a0 = source IP
   b0 = destination IP
   c0 = {source port, destination port} ^ {24'h0, protocol}

and stage k (1 to 4) under configuration g computes

.. code-block:: text

   a_k = a_(k-1) + c_(k-1)                              (modulo 2^32)
   b_k = rotl(b_(k-1), R[k][g]) ^ a_(k-1)
   c_k = rotl(c_(k-1), S[k][g]) ^ b_(k-1) ^ K[k][g]

where ``rotl(x, n)`` rotates a 32-bit word left by n bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - R, g = 0 to 3
     - S, g = 0 to 3
     - K, g = 0 to 3
   * - 1
     - 5, 11, 17, 23
     - 13, 7, 27, 19
     - 9E3779B9, 85EBCA6B, C2B2AE35, 27D4EB2F
   * - 2
     - 9, 21, 3, 14
     - 26, 16, 10, 6
     - 165667B1, D3A2646C, FD7046C5, B55A4F09
   * - 3
     - 18, 2, 25, 12
     - 4, 29, 15, 22
     - 7FEB352D, 846CA68B, 94D049BB, 2545F491
   * - 4
     - 30, 13, 8, 20
     - 11, 24, 31, 1
     - 68E31DA4, B5297A4D, 1B56C4E9, 5BD1E995

The indices are

.. code-block:: text

   h       = a4 ^ b4
   bucket  = h[31:16] ^ h[15:0]
   tag     = c4[12:0]
   d       = signature + (b3 ^ c3)                      (modulo 2^32)
   dindex  = d[31:16] ^ d[15:0]

With N flow banks (``FLOW_BANKS``, 6 in this build) the flow bank is
``(bucket[15:8] * N) >> 8`` and the flow row is ``bucket[7:0]``. The dedup bank
is ``dindex[9:8]`` and the dedup row is ``dindex[7:0]``.

Time bases
----------

Two free-running time bases give the timestamps. The flow time is 12 bits and
advances by one every ``FLOW_PRESCALE + 1`` cycles. The dedup time is 16 bits
and advances by one every ``DEDUP_PRESCALE + 1`` cycles. Both start at zero, with
their prescalers at zero, in the first cycle after a core reset in which
``desc_ready`` is high. From then on they run until the next core reset, also
through flushes and while ``CONTROL.enable`` is 0. A descriptor's timestamps are
the two time values in the cycle in which it is accepted. If cycle c0 is the
start and the descriptor is accepted in cycle c, its flow time is
``((c - c0) / (FLOW_PRESCALE + 1)) mod 4096`` and its dedup time is
``((c - c0) / (DEDUP_PRESCALE + 1)) mod 65536``, with integer division.

Flow table
----------

The flow table has N banks of 256 rows. A row holds two ways, way 0 in bits
127:0 and way 1 in bits 255:128. An entry is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - flow key
   * - 104
     - valid
   * - 112:105
     - copy-map index
   * - 124:113
     - last-seen flow time
   * - 127:125
     - TCP state

An entry is *live* for a descriptor with flow time t when it is valid and
``(t - last_seen) mod 4096 <= FLOW_TIMEOUT``. It is *expired* when it is valid
and not live. It is *aged* when its valid bit is clear and its TCP state is 7.
An empty entry (all zero after a clear) is neither.

A descriptor is looked up in its row as one read-modify-write:

1. If a way holds a live entry with the descriptor's key, the decision is a
   *hit*. The entry's last-seen time becomes the descriptor's flow time and its
   TCP state is updated. The decision carries the entry's copy-map index and the
   updated TCP state.
2. Otherwise, if a way is free (empty, aged or expired, whatever its key), the
   decision is a *new flow*. The lower free way takes a new entry: the key, valid,
   the rule copy-map index, the descriptor's flow time and the TCP state that the
   descriptor gives a new flow. Bit 63 of the decision is set when that way held
   an expired or aged entry.
3. Otherwise both ways hold live entries of other flows, and the decision is
   *not tracked*. The row is not changed. The decision carries the rule copy-map
   index and the TCP state that the descriptor gives a new flow.

In every case each other way that holds an expired entry is marked aged (valid
cleared, TCP state set to 7, the rest kept). Each entry that stops being valid
this way, or is replaced while expired, adds one to ``AGED_OUT``.

Lookups of one bank are performed in the order in which the descriptors were
accepted. Two lookups of one row, back to back or at any distance, therefore
behave exactly as if the first had completed before the second began.

TCP state
---------

The state is 0 for a flow whose protocol is not 6, and is never changed for it.
For TCP (protocol 6), with the flags of the descriptor:

.. list-table::
   :header-rows: 1

   * - Condition, first that applies
     - Next state
   * - RST
     - 4, closed
   * - FIN, state 3
     - 4, closed
   * - FIN
     - 3, closing
   * - SYN without ACK
     - 1, opening
   * - ACK, state 1 or 5
     - 2, established
   * - otherwise
     - unchanged

A new flow starts from state 5 (picked up mid-stream) before the table is
applied, so a new TCP flow without flags has state 5.

Closing flows
-------------

A lookup that closes a TCP flow frees its way. Otherwise a closed flow would
keep its way until ``FLOW_TIMEOUT`` expires, and short flows and reset storms
would fill rows and push later flows to *not tracked*. The lookup rules above
apply with these additions.

* When a lookup is a hit and the entry's updated TCP state is 4, or is a new
  flow whose TCP state is 4, the way that it writes is written *aged*: valid
  cleared and TCP state 7, with the key, copy-map index and last-seen time that
  the lookup writes.
* Nothing else changes. The other way of the row is handled as in every lookup
  (an expired entry there is marked aged). A not-tracked lookup leaves the row
  unchanged whatever flags its descriptor carries, and scans are unchanged.
* The decision is that of any other lookup: its kind, copy-map index, TCP
  state (4) and bit 63. The next descriptor of that flow no longer hits. It is
  a new flow in the lower free way of the row, with bit 63 set, unless other
  flows have taken both ways in between, in which case it is not tracked.
* A closing hit adds one to ``AGED_OUT``. A new flow that is written aged was
  never valid and is not counted.
* Two lookups of one row still behave as if the first had completed before the
  second began, so a lookup right behind a closing one finds the aged way.

Only RST, or a FIN in state 3, gives state 4 (see the table above). A normal
close seen in one direction takes a flow from a FIN to state 3 only, so such a
flow keeps its way until it expires. A new flow reaches state 4 only with RST.

``AGED_OUT`` therefore also counts every closing hit at once, and the bounds
given under Ageing hold for the entries that expire.

Ageing
------

Each flow bank and each dedup bank scans its rows in the background as ordinary
read-modify-writes. A scan marks a flow entry aged when it is valid and its age
against the current flow time exceeds ``FLOW_TIMEOUT + 256``, and counts it in
``AGED_OUT``. A dedup scan clears the valid bit of an entry whose age against the
current dedup time exceeds ``DEDUP_WINDOW + 256``. The 256 ticks cover the
longest time that an accepted descriptor can wait before its lookup (less than
256 cycles), so a scan never changes an entry that a waiting descriptor would
still find live. No decision therefore depends on when a scan passes.

Every row of every bank is visited at least once in every quarter of the wrap
of its time base: 1,024 flow ticks for a flow bank and 16,384 dedup ticks for a
dedup bank. When a bank falls behind that schedule its scan is issued ahead of
queued lookups. This bounds the time settings: ``FLOW_TIMEOUT`` is at most 2,047
and ``DEDUP_WINDOW`` at most 32,767, so that an entry is always marked before its
age can wrap. The registers are 11 and 15 bits wide for this reason.

A scan visits the rows of its bank in order, from row 0 after each clear, two
rows in every seven scan ticks. A scan tick is a flow tick for a flow bank and
every sixteenth dedup tick for a dedup bank, counted from the end of the last
clear. Visit n (from 1) is owed from scan tick m(n), which is 7(n - 1)/2 + 3 for
odd n and 7(n - 2)/2 + 7 for even n. In a bank whose port is free, the visit
takes the port in the first cycle of that tick, reads its row in the next cycle
and writes it back two cycles after the read. A visit that finds the port busy
waits for a cycle without a lookup, and one that is 16 visits behind is issued
ahead of queued lookups. When a lookup read takes the write cycle of a visit
that has an entry to age or clear, the write is dropped and the visit is
repeated at the next free cycle of the port. A lookup can therefore delay the
ageing of an entry but never skip it.

The value of ``AGED_OUT`` at a given moment depends on when scans pass, within
two bounds. It includes every entry that a lookup aged and every entry whose age
has exceeded ``FLOW_TIMEOUT`` + 256 by more than 1,040 ticks (one visit in 1,024
ticks, and 16 ticks for the count). It includes no other entry whose age is
``FLOW_TIMEOUT`` + 256 or less. All other counters are exact.

Dedup filter
------------

The filter has four banks of 256 rows, one entry a row, laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - payload signature
   * - 44:32
     - five-tuple tag
   * - 46:45
     - tap ID
   * - 62:47
     - dedup time when recorded
   * - 63
     - valid

A descriptor is a *duplicate* when the entry at its dedup row is valid, has the
descriptor's signature and tag, was recorded from another tap, and
``(t - recorded) mod 65536 <= DEDUP_WINDOW`` for the descriptor's dedup time t.
A duplicate leaves the entry unchanged and its decision has mask 0. Any other
descriptor overwrites the entry with its own signature, tag, tap and dedup time.
Lookups of one dedup bank are performed in acceptance order, like the flow
table's.

The filter is direct mapped with 1,024 entries. At one new signature per cycle
an entry is overwritten after about 1,024 descriptors on average, so a repeat
that arrives later than that is likely to be missed whatever window is
programmed.

Copy-map table
--------------

The copy-map table has 256 rows of a 32-bit tool-port mask, read once for each
decision at its copy-map index. Ring accesses to addresses 0x000 to 0x0FF read
and write it. A ring write and the release of a decision that reads the same
row meet on the table's single port. Their order is free: a decision released
while a write to its row is being served carries either the old or the new
mask. Decisions released after the write's response has left the ring node carry
the new mask.

Registers
---------

Registers are reached over the ring at addresses 0x100 and above. Every
register and counter is 32 bits on the ring. Unlisted bits read as 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x100
     - ``CONTROL``
     - read-write
     - 0
     - bit 0 ``enable``
   * - 0x101
     - ``FLUSH``
     - read-write
     - 0
     - write: bits 1:0 the next hash configuration, and a flush starts. Read:
       bits 1:0 the configuration in use, bit 8 a flush in progress.
   * - 0x102
     - ``FLOW_PRESCALE``
     - static
     - 1023
     - 16 bits, flow time tick minus one in cycles
   * - 0x103
     - ``DEDUP_PRESCALE``
     - static
     - 0
     - 16 bits, dedup time tick minus one in cycles
   * - 0x104
     - ``FLOW_TIMEOUT``
     - static
     - 2047
     - 11 bits, in flow ticks
   * - 0x105
     - ``DEDUP_WINDOW``
     - static
     - 1024
     - 15 bits, in dedup ticks
   * - 0x106
     - ``STATUS``
     - read-only
     -
     - bit 0 time bases started, bit 1 flush in progress, bit 2 ``desc_ready``
   * - 0x108
     - ``DESCRIPTORS``
     - read-only
     - 0
     - descriptors accepted
   * - 0x109
     - ``NEW_FLOWS``
     - read-only
     - 0
     - decisions with new flow
   * - 0x10A
     - ``HITS``
     - read-only
     - 0
     - decisions with hit
   * - 0x10B
     - ``DUPLICATES``
     - read-only
     - 0
     - decisions with duplicate
   * - 0x10C
     - ``NOT_TRACKED``
     - read-only
     - 0
     - decisions with not tracked
   * - 0x10D
     - ``AGED_OUT``
     - read-only
     - 0
     - flow entries aged out, not exact in time

Static registers can be written only before the time bases start after a core
reset. A write to a static register after that, a write to a read-only
register, a write to ``FLUSH`` while a flush is in progress and any access to an
unlisted address are refused with an error response and change nothing.

The four decision counters count when a decision is released from the reorder
buffer, which is before it transfers on ``dec_data``. ``DESCRIPTORS`` counts at
acceptance. Counters wrap at 2^32 and are cleared only by a core reset. Reading
a counter does not change it, so every access can be repeated.

Enable, flush and ready
-----------------------

``desc_ready`` is high exactly when the core is out of reset, the post-reset
clear is done, ``CONTROL.enable`` is 1, no flush is in progress and the block has
room for the descriptor. It is low for at least 260 cycles after a core reset.
After the first rise the only reasons for it to fall are ``enable`` cleared, a
flush, a full reorder buffer (32 descriptors accepted and not yet released) and
the front-end hold, which is raised when a bank queue is close to full.
Clearing ``enable`` stops acceptance only. Descriptors already accepted are
completed and their decisions are sent.

Writing ``FLUSH`` lowers ``desc_ready``, waits until every accepted descriptor has
been released from the reorder buffer, clears every flow and dedup row (256
cycles), switches to the new configuration and clears bit 8. ``desc_ready`` then
rises if ``enable`` is 1. The copy-map table and the counters are kept. Every
descriptor accepted before the write is decided on the old tables and
configuration, and every descriptor accepted after the flush on empty tables
and the new configuration. A flush waits for ``dec_ready``: decisions still
buffered for output hold it back only when the reorder buffer cannot release.

Latency and rate
----------------

The block accepts one descriptor per cycle, sustained, when keys hash uniformly
at random, ``dec_ready`` is high and ageing runs at any prescaler setting.
Copy-map accesses over the ring lower this by one cycle each, and so do rare
holds of a full bank queue.

A descriptor whose flow bank, dedup bank and copy-map port are otherwise idle,
accepted while ``dec_ready`` is high and no decision waits for output, has its
decision on ``dec_data`` with ``dec_valid`` high 13 cycles after the cycle in
which it was accepted. This holds through every flow bank and every dedup bank.
When the front end and its bank queue are empty, a lookup reads its bank seven
cycles after acceptance.

A stream of descriptors that all fall in one bank, offered in every cycle to an
idle block with ``dec_ready`` high, first fills that bank's queue. The bank
takes one request every two cycles and the hold rises only when its queue is
within one entry of full, so ``desc_ready`` first falls after the stream has
been accepted in 23 consecutive cycles for a flow bank (8-entry queue) and in 27
for a dedup bank (10 entries).

From then on the stream is accepted at one descriptor every two cycles, less the
cycles that the bank's scan takes once it is behind its schedule: one for each
visit, two when the visit has an entry to age or clear. With a visit owed every
56 cycles, as at ``FLOW_PRESCALE`` 15 for a flow bank and at ``DEDUP_PRESCALE`` 0
for a dedup bank, this is at least 27 descriptors in 56 cycles (0.48 a cycle).

Ring
----

A ring message is 47 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data
   * - 41:32
     - address
   * - 44:42
     - slice
   * - 46:45
     - opcode: 0 read, 1 write, 2 response, 3 error

The node registers one message in each ``ring_clk`` cycle. A message on
``ring_in`` in cycle n leaves on ``ring_out`` in cycle n+1, with these
exceptions.

* A read or write whose slice equals ``slice_id`` is taken off the ring when the
  node is idle, and that slot leaves empty. The node is then busy until its
  response has left.
* The same request arriving while the node is busy passes on unchanged. The
  master retries it.
* The response leaves in the first cycle in which no message is to be passed
  on, which can be the cycle after the empty slot. It has opcode 2 (or 3), the
  node's ``slice_id``, the request's address, and as data the value read, or for
  a write the request's data (0 with opcode 3).

The master must leave empty slots, because a response waits for one.

The node serves an access through a four-phase request and acknowledge
handshake with the core. An access is refused with opcode 3 when it is refused
by the register rules above, when the core is in reset or its post-reset clear
is not done, and when a core reset begins while the access is waiting for the
core. A request interrupted by a core reset is therefore never served again
after that reset, and after the clear the core serves nothing until it has seen
the request line low. A core reset that begins after the core has served an
access but before its response leaves may let a normal response out for an
access whose effect the reset and clear then remove. Software that sees
``STATUS.started`` at 0 again knows that a core reset has occurred.

Copy-map reads and writes take one cycle of the copy-map port away from
decisions. Register reads and writes take none.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are each
synchronized by two flops in their own domain. A domain is in reset from the
first of its clock edges at which its synchronizer output is low until the edge
at which it is high again, two edges after the pin rises. A pin that falls
between edges e0 and e1, outside the setup window of e1, is sampled at e1, and
the domain is in reset from e3.

``desc_ready``, ``dec_valid`` and ``ring_out_valid`` are low at every edge at
which their domain is in reset, the first one included. No descriptor is
accepted, no decision is offered and no ring message is sent at such an edge.
The last transfer before the reset can take place at e2.

Core reset alone:

* ``desc_ready`` and ``dec_valid`` are low. Accepted descriptors that have not
  transferred their decisions are lost, with their decisions.
* Every register and counter returns to its reset value. On exit the block
  clears every flow, dedup and copy-map row in 256 cycles. Ring requests for the
  slice are refused with opcode 3 from the reset until the clear is done, so no
  ring write can be erased by the clear.
* ``desc_ready`` then stays low until software sets ``CONTROL.enable``, after it
  has written the copy-map rows that it needs.
* The ring node goes on passing messages for other slices.

Ring reset alone:

* ``ring_out_valid`` is low. Messages arriving while the node is in reset are
  dropped, and so is the message that the node registered at the edge before. A request that the node had taken gets no response. If the core had
  served it, its effect stays.
* Descriptors and decisions are not affected.
* The node's synchronizers of the acknowledge and of the core's state are not
  reset, so they keep tracking the core. After the reset the node takes no
  request in its first cycle, nor while it still sees the acknowledge of an
  access that the reset dropped. Such a request passes on unchanged and the
  master retries it, so an old acknowledge can never be taken for a later
  access.

The handshake relies on two ratios that the clocks of this design meet: ``clk``
is at least ten times as fast as ``ring_clk``, and the post-reset clear lasts
longer than three ``ring_clk`` cycles. The first bound holds with the delays
that the constraints allow on ``req`` and ``ack`` (up to 1,000 ps each). At
lower ratios a late acknowledge of a read cut by a ring reset can reach the
node after its settle cycle and answer the next read. A low request seen
by the core during its reset or clear does not count as the low request that it
must see before it serves again.

The pass-through has no reset and ignores both.

Pass-through
------------

``pt_in`` is registered twice on ``clk``. For every cycle n,
``pt_out[576]`` in cycle n+2 equals ``pt_in[576]`` in cycle n. When
``pt_in[576]`` is 1 in cycle n, ``pt_out[575:0]`` in cycle n+2 equals
``pt_in[575:0]`` in cycle n. When it is 0, ``pt_out[575:0]`` keeps the value
that it had. The data registers take a new value only with a valid word.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lookups of one row, back to back or within the write of the first
     - the second sees the row as the first wrote it
   * - a scan access and a lookup on one bank
     - the lookup goes first unless the scan is behind its schedule; no decision
       depends on the order
   * - a scan write and a lookup read in one cycle
     - the lookup read goes ahead and the scan write is dropped; the visit is
       repeated at the next free cycle of the port (see Ageing)
   * - a ring copy-map write and a decision release on the copy-map port
     - order free, as above
   * - a ring register write and traffic
     - a static register cannot change once traffic has started; ``CONTROL``
       takes effect on ``desc_ready`` within a few cycles
   * - a flush and traffic
     - as in Enable, flush and ready
   * - a core reset and an access waiting in the handshake
     - the access is refused with opcode 3 and is not served again
   * - a ring reset and an access waiting in the handshake
     - the access gets no response; its effect may or may not have taken place
   * - an access in the first cycle after a reset ends
     - a descriptor is not accepted (``desc_ready`` is low); a ring message
       that arrives at an edge at which the node's synchronized reset is still
       active (up to two ``ring_clk`` edges after ``ring_rst_n`` rises) is
       dropped; a request in the node's first cycle out of reset is passed on
       unchanged, and one after that is served, or passed on while the node
       still sees the acknowledge of an access that the reset dropped

Changes that no port observes
-----------------------------

The changes below leave every port and register unchanged in every state that
the block can reach after its first reset. The mutant check of signoff can draw
them, and no test can catch them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Why no port sees it
   * - ``frs_control``
     - the copy-map clear enable taken as ``!core_ready`` alone, without
       ``clear``
     - From the first reset edge on, ``clear`` or ``core_ready`` is always
       high, so the two differ only before the first reset. That reset's clear
       then writes every copy-map row.
   * - ``frs_bank_age``, flow bank read stage
     - a bit of the upper end of the age window forced high
     - The window then also takes stamps up to 128 ticks ahead of the
       descriptor's flow time, which only an entry 3,968 or more ticks old
       has. The scan ages every entry by 3,327 ticks.
   * - ``frs_bank_queue``, flow bank
     - ``used`` kept through a reset or a clear
     - During a reset or a clear the bank's port takes a request from a
       non-empty queue in every cycle, so the queue is empty before the clear
       ends. A flush clear starts with every queue empty.
   * - ``frs_bank_decision``, dedup bank
     - the forwarded clear decision forced low
     - A scan reads a row from the forwarding register only right behind a
       lookup of that row, which either wrote its own entry or found a
       duplicate recorded within ``DEDUP_WINDOW`` of its own time. The
       forwarded entry is never old enough to clear.
   * - ``frs_regs``
     - the access registers loaded in every cycle except the one that captures
       the request
     - The ring node holds address, data and write flag from the cycle in which
       it raises the request until the core has served it, and the core sees
       the request two ``clk`` edges after it rises. Both forms hold the same
       values in the cycle that serves the access.
