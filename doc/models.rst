Protocol models
===============

Two protocols are model-checked before their RTL is written. The ring handshake
between ``ring_clk`` and ``clk`` is checked by ``model/ring_handshake.m``, and the
read-modify-write pipeline of one flow bank by ``model/flow_bank.m``. Both are
Murphi models checked by Rumur (Debian package ``rumur``). ``make model`` runs
them outside CI from ``model/model.mk``. It translates each model with ``rumur``,
compiles the verifier with ``cc -O2 -mcx16 -pthread`` and runs it under a limit
of five minutes. A run fails on an error, a cover property that is not reached, a
liveness property that is not proved, a crash or the time limit.

Each model carries its design choices as constants. Every choice was also run
with the alternative, and the counterexamples that those runs gave are listed
below with the testbench case that each one calls for.

Ring handshake model
--------------------

The model contains the ring node and the core side of the four-phase handshake.
Each step is one edge of ``ring_clk`` or one edge of ``clk``, and the two kinds of
edge interleave freely apart from the clock bound below. A signal that crosses
the boundary passes through two flops of the receiving domain, so the receiver
sees it two of its own edges late.

Ring side:

* A node state: idle, taken and waiting for the acknowledge to be low, request
  raised, and response waiting for an empty slot.
* The request registers (access kind and its take number), loaded only when an
  access is taken and never reset. The ``req`` register.
* Synchronizers for ``ack`` and ``core_ready``, both reset to 0 by the ring reset.
* In every ring edge the slot holds nothing, a message for another slice, or one
  of five accesses for this slice: a read of ``CONTROL``, a write of 0 or 1 to
  ``CONTROL``, a write to a copy-map row, and a write to a read-only register.
  A request that arrives while the node is busy passes on. The response leaves
  in an empty slot.

Core side:

* The post-reset clear, which writes 0 to the copy-map row, and the
  ``core_ready`` register.
* The ``req`` synchronizer, reset by the core reset, and the flag that records
  that ``req`` has been seen low after the clear.
* Register accesses served in one edge and copy-map writes in one further merge
  edge, the answer registers (error flag and data, not reset) and ``ack``.

Either reset can be asserted or released at any edge of its own domain. A core
reset clears ``CONTROL.enable``, and the clear that follows it clears the copy-map
row, so both kinds of write have an effect that a reset removes.

.. list-table::
   :header-rows: 1

   * - Size or bound
     - Value
     - Reason
   * - take numbers
     - 3
     - enough that no number is reused while it is still in flight (checked)
   * - ``clk`` edges between two ``ring_clk`` edges
     - at least 2
     - 1 fails, see below. The design runs at 10.
   * - ``ring_clk`` edges from ``core_ready`` falling to the end of the clear
     - at least 3
     - 2 fails, see below. The clear lasts 256 ``clk`` cycles, about 25
       ``ring_clk`` cycles.
   * - ``clk`` edges in the clear
     - at least 2
     - so that the ``req`` synchronizer holds real samples when the clear ends

Every level on ``req`` and ``ack`` carries the take number it belongs to, and a
record per take holds the checker's view of it. The model checks the following.

* No access is served twice.
* Every served access was taken while ``core_ready`` was high, and no core reset
  began between its take and its serve. No access is served after the node has
  decided to refuse it.
* An access refused with opcode 3 has no effect left when its response leaves.
  Any write it made was removed by a core reset that began after the write.
* A normal response is given only for an access served exactly once, and it
  carries the result of that serve. If no core reset began after the serve, the
  written value is still in the register, so the clear erased no served write.
* Every level that a state consumes belongs to the take that the state expects.
  An acknowledge of another take, a request of another take while acknowledging,
  an acknowledge before its request was raised, answer registers that hold another
  take's answer and request registers that hold no request are errors. Reading an
  undefined field is an error too.
* Once resets stop, the handshake always returns to rest: node and core idle,
  both lines low, ``core_ready`` seen by the node and ``req`` seen low by the core.

The invariant that can be proved for a normal response is therefore this. The
access was served exactly once, after the last core reset that began before it
was taken, and the response carries that serve's result. A core reset can still
begin between the serve and the moment the response leaves, either before the
node has seen the acknowledge or while the response waits for an empty slot. In
that case the response is normal, although the reset and clear have removed the
write. This is the race that the specification documents, and a cover property
shows that the model reaches it. No wider race exists.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Decision
     - Alternative run
     - Result of the alternative
   * - The ring side ``core_ready`` synchronizer is reset to 0 by the ring reset,
       so the node refuses accesses until it has seen ``core_ready`` again.
     - reset to 1
     - An access taken after a ring reset while the core is still in its clear is
       served after the clear, although the specification refuses it.
   * -
     - neither synchronizer reset
     - After a ring reset of one edge, an acknowledge still on its way for the
       dropped access is taken as the acknowledge of the next access, whose
       response then carries the old access's data.
   * - The core sets its "seen low" flag only after the clear is done.
     - flag set during the clear
     - A write that the node withdrew with opcode 3 is served after the clear and
       its effect stays.
   * - The core waits for ``req`` low after its clear.
     - no wait
     - Same as above.
   * - ``clk`` runs at least twice as fast as ``ring_clk``.
     - equal rates
     - After a ring reset the core still sees the request of the dropped access
       when the request registers already hold the next one.
   * - The clear lasts at least three ``ring_clk`` cycles.
     - two cycles
     - The clear ends before the node has seen ``core_ready`` fall, and the core
       serves an access that the node took during the reset.
   * - When ``core_ready`` low and ``ack`` high reach the node in the same edge,
       the node withdraws the access with opcode 3.
     - capture the acknowledge
     - Passes. Both orders meet the specification.
   * - The request registers on the ring side and the answer registers on the core
       side are never reset, and are loaded only when an access is taken and when
       it is served.
     - not run
     -

Findings for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``ring_rst_n`` rises, the Meeting requests table says that a message is
  dropped within two ``ring_clk`` edges and served after that. With the choices
  above, the node answers accesses with opcode 3 for two more edges, until its
  ``core_ready`` synchronizer has refilled. This wait is needed. Without it, an
  acknowledge raised for the dropped access can still be in the synchronizer and
  be taken for the next access's acknowledge. The table entry should give these
  two further edges.
* The handshake depends on two timing facts that the specification does not
  state: ``clk`` is at least twice as fast as ``ring_clk``, and the clear lasts
  longer than three ``ring_clk`` cycles. Both hold at 1.0 GHz and 100 MHz by a
  wide margin.
* The rule that after its clear the core serves nothing until it has seen the
  request line low must be taken strictly. A low seen before the clear ends does
  not count.

Testbench cases
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence and expected result
   * - ``ring_reset_short``
     - While the core acknowledges a register read, ``ring_rst_n`` is low for one
       ``ring_clk`` cycle. Accesses follow in each of the next six ring cycles.
       Two are dropped, the next two get opcode 3, and later ones are served. No
       response carries another access's data.
   * - ``core_reset_withdraw_write``
     - A core reset begins while a write of ``CONTROL.enable`` = 1 is waiting in
       the handshake. The write gets opcode 3, and ``CONTROL`` reads 0 after the
       clear. Repeat with the write taken in each of the three ring cycles after
       the reset begins, and with a copy-map write.
   * - ``reset_overlap_access``
     - A ring reset ends while the core is still in its clear, and an access
       arrives in the first ring cycle after that. It gets opcode 3.
   * - ``core_reset_after_serve``
     - A core reset begins just after a copy-map write has been served. A normal
       response is allowed, and the row reads 0 after the clear.

Flow bank model
---------------

The model runs one flow bank cycle by cycle. Each step is one ``clk`` cycle whose
inputs are the accepted descriptor (flow 0, 1 or 2, a descriptor for another bank,
or none), a flow-time tick, the completion of the oldest result from another bank
and the scan's request for the port. The model contains:

* The ingress register and the dispatch register, which stand for edges 0 to 5.
  Both freeze on the registered hold. ``desc_ready`` is registered and low while
  the hold is high or the reorder buffer is full.
* The bank queue and its bypass into the issue register.
* The issue register, the SRAM read, the read data register with the forwarding
  mux in front of it, and the compare stage, which writes at the fixed write slot.
  A read is never issued into an occupied write slot, except when the slot
  belongs to a scan, whose write is then dropped.
* The scan pointer over both rows. A scan is an ordinary read-modify-write that
  is issued only when no lookup wants the port and no other scan is in flight.
* The reorder buffer, allocated at acceptance and released in order.

Flows 0 and 1 map to row 0 and flow 2 to row 1. An entry is empty, valid or
aged, with a key and an age in ticks since it was last seen. Ages saturate at 2,
so the timeout is 0 ticks and the scan ages an entry that is more than one tick
past its timeout. The margin is thus one tick, and a tick is allowed only while
no waiting descriptor is already one tick old, which stands for the rule that a
descriptor waits for less than the margin. A descriptor's time is its age in the
same ticks.

The model checks the following.

* Every lookup writes the row, and gives the decision and the took-expired flag,
  that one atomic read-modify-write of the row's current content would give. By
  induction the table equals the sequential reference, lookups in acceptance
  order with scans between them.
* Every scan write equals the scan of the row's current content, so no scan
  writes back an old image (R2).
* Lookups write in acceptance order, and each result goes to a reorder buffer
  slot that waits for it.
* No read is issued into an occupied write slot.
* The bank queue never overflows (R1).
* A scan never ages an entry that a waiting descriptor would find live, and no
  entry is newer than a descriptor that is still waiting.
* The pipeline, the queue and the reorder buffer always drain when input stops.

The hold is raised when the dispatch register will hold a descriptor after the
edge, and the registered queue occupancy plus the descriptor presented in that
edge reaches the queue size.

The file is run in three configurations, set by ``model.mk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Reorder buffer
     - Ticks
     - Other banks
     - Drain check
     - Purpose
   * - ``flow_bank``
     - 4
     - yes
     - no
     - no
     - table content, forwarding, scan drop, expiry
   * - ``flow_bank_hold``
     - 6
     - no
     - no
     - yes
     - queue overflow and drain
   * - ``flow_bank_reorder``
     - 4
     - no
     - yes
     - yes
     - in-order release of results that complete out of order, and drain

The queue has two entries in every run. Six reorder buffer entries is the
smallest buffer with which a queue of two overflows without the hold. A
smaller buffer limits the descriptors in flight. Ticks multiply the state count
by about 36, and Rumur's liveness proof is slow on large state spaces, so the
drain runs leave ticks out. Ticks cannot block progress, because none is ever
required.

Decisions and findings
~~~~~~~~~~~~~~~~~~~~~~

No problem with the specification was found. Every alternative below fails, which
confirms the rules of the micro-architecture.

.. list-table::
   :header-rows: 1

   * - Alternative run
     - Counterexample
     - Testbench case
   * - no forwarding register
     - Flows 0 and 1 are looked up back to back in row 0. The second read misses
       the first write, and the second write removes the first flow's new entry.
     - ``bank_back_to_back_row``: two new flows of one row in consecutive cycles,
       then hits on both.
   * - scan write waits for a free slot instead of being dropped
     - A scan reads the empty row 0, a lookup of flow 0 takes the scan's write
       slot and inserts its flow, and the delayed scan write restores the empty
       row (R2).
     - ``scan_slot_collision``: a lookup into the row that the scan has just read,
       then a hit on that flow.
   * - read issued without the write slot rule
     - A read and a write fall on one edge.
     - covered by the SRAM model's one operation per edge
   * - hold from the registered queue occupancy alone
     - Descriptors for row 0 arrive at full rate. The queue fills while the read
       stage is busy, and the descriptor presented in the edge before the hold
       takes effect finds the queue full (R1).
     - ``bank_single_flow_burst``: one bank at full rate for at least 100
       descriptors, with the overflow assertion enabled.
   * - no hold
     - The same overflow.
     - as above
   * - scan ageing at the timeout, without margin
     - A descriptor accepted just before a tick still finds an entry live that
       the scan, judging by the current time, has already aged.
     - ``scan_margin``: the largest ``FLOW_TIMEOUT`` with the flow prescaler at 0,
       a flow that returns exactly at its timeout while the bank is loaded.

Left out
~~~~~~~~

* The dedup bank. Its pipeline is the same, with a simpler merge.
* Hash stages 1 to 4, which stand still with the ingress and dispatch registers
  on the hold and add only delay.
* The ingress skid entry. ``desc_ready`` is computed in the same edge as the
  hold, so no descriptor arrives while the stages are frozen.
* The copy-map read, the output buffer and ``dec_ready`` (R3). A result is
  released in the cycle after it is written.
* The clear and the flush.
* The scan schedule and its priority over lookups when behind. Ages saturate,
  so flow time never wraps.
* The TCP state and the copy-map index, which follow the key. The not-tracked
  case, because only two flows share a row. ``AGED_OUT``.
* More than one scan in flight.

Runs
----

The times below are from one ``make model`` run on a machine with 15 hardware
threads. The verifier uses every thread, so a machine with fewer threads takes
longer.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Wall time
   * - ``ring_handshake``
     - 45,720
     - 217,755
     - 1 s
   * - ``flow_bank``
     - 5,572,156
     - 37,837,336
     - 32 s
   * - ``flow_bank_hold``
     - 290,048
     - 1,970,464
     - 22 s
   * - ``flow_bank_reorder``
     - 613,872
     - 3,908,080
     - 29 s

All four passed, in 1 min 37 s for the whole target including translation and
compilation. The alternative runs above were made with copies of the models
in which the constant or line concerned was changed. Each stopped at its first
counterexample in less than a second. An earlier ``flow_bank`` run with results
from other banks and flow-time ticks together reached 22,439,840 states in 162 s,
and one with a reorder buffer of five entries did not finish within five minutes,
so those configurations were cut down to the three runs above.
