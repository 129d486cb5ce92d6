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

The model contains the ring node and the core side of the four-phase handshake
as they are built in ``frs_ring_node`` and ``frs_regs``. Each step is one edge of
``ring_clk`` or one edge of ``clk``, and the two kinds of edge interleave freely
apart from the clock bound below. A signal that crosses the boundary passes
through two flops of the receiving domain, so the receiver sees it two of its
own edges late. None of the three synchronizers (``req``, ``ack`` and
``core_ready``) is reset, so they keep tracking the other domain through either
reset.

Ring side:

* The node states of the RTL: idle, waiting for the acknowledge, waiting for the
  acknowledge to fall, and response waiting for an empty slot.
* The request registers (access kind and its take number), loaded whenever a
  request for the slice meets an idle node that does not see ``ack``, also in
  ring reset, and never reset. The ``req`` register.
* In every ring edge the slot holds nothing, a message for another slice, or one
  of five accesses for this slice: a read of ``CONTROL``, a write of 0 or 1 to
  ``CONTROL``, a write to a copy-map row, and a write to a read-only register.
* An idle node takes a request only while its synchronized ``ack`` is low.
  Otherwise the request passes on and the master retries it. A request taken
  while the synchronized ``core_ready`` is low is answered with opcode 3 at once.
* A waiting node that sees ``ack`` captures the answer. One that sees
  ``core_ready`` low without ``ack`` withdraws the request with opcode 3. In both
  cases it drops ``req`` and waits for ``ack`` low before the response leaves.

Core side:

* The post-reset clear, which writes 0 to the copy-map row, and the
  ``core_ready`` register.
* The ``armed`` flag of ``frs_regs``. It is cleared by the core reset and set in
  an edge in which ``core_ready`` (before the edge) is high and the synchronized
  ``req`` is low, so a low seen during the reset or the clear does not count.
* The request capture in the idle state, a register access that takes effect in
  the serve edge, and a copy-map write that takes effect in the edge after it and
  answers four edges after the serve edge, as the copy-map port does. ``ack``
  rises with the answer only while the synchronized ``req`` is still high, and
  the answer registers (error flag and data, not reset) are loaded either way.

Either reset can be asserted or released at any edge of its own domain, and a
ring reset can last a single edge, as a pin pulse of one ``ring_clk`` cycle
gives after the reset synchronizer. A core reset clears ``CONTROL.enable``, and
the clear that follows it clears the copy-map row, so both kinds of write have
an effect that a reset removes. The model starts with both domains in reset and
every line low.

.. list-table::
   :header-rows: 1

   * - Size or bound
     - Value
     - Reason
   * - take numbers
     - 3
     - enough that no number is reused while it is still in flight (checked)
   * - ``clk`` edges between two ``ring_clk`` edges
     - at least 10
     - the clocks of this design; the variant runs below find the smallest ratio
   * - ``ring_clk`` edges from ``core_ready`` falling to the end of the clear
     - at least 3
     - 2 fails, see below. The clear lasts 256 ``clk`` cycles, about 25
       ``ring_clk`` cycles.
   * - edges of a ring reset
     - at least 1
     - ``MIN_RING_RESET``, 2 in a variant run
   * - ``clk`` edges from the serve edge of a copy-map write to its answer
     - 4
     - the copy-map port of ``frs_merge``

Every level on ``req`` and ``ack`` carries the take number it belongs to, and a
record per take holds the checker's view of it. The model checks the following.

* No access is served twice.
* Every served access was taken while ``core_ready`` was high, and no core reset
  began between its take and its serve. No access is served after the node has
  decided to refuse it.
* An access refused with opcode 3 has no effect left when its response leaves.
* A normal response is given only for an access served exactly once, and it
  carries the result of that serve. If no core reset began after the serve, the
  written value is still in the register.
* Every level that a state consumes belongs to the take that the state expects:
  the acknowledge captured by a waiting node, the request seen by the core when
  it captures the request registers, when its answer is ready and while it
  acknowledges. Reading an undefined field is an error too.
* Once resets stop, the handshake always returns to rest: node and core idle,
  both lines low, ``core_ready`` seen by the node and the core armed.

Counterexample and the fix in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier version of the node, without the settle cycle, failed with
"acknowledge of another take". The shortest trace at the design's clock ratio
runs as follows.

1. The node takes a read (take A) and raises ``req``. Within the same
   ``ring_clk`` cycle the core captures it, serves it and raises ``ack``.
2. The next ``ring_clk`` edge is a ring reset of a single edge. The node returns
   to idle and drops ``req``. The ``ack`` synchronizer, which is not reset,
   samples the high ``ack`` into its first flop.
3. At the following edge the ring is out of reset and the master retries (or
   another access arrives, take B). The ``ack`` guard looks only at the second
   flop, which is still low, so the node takes B and raises ``req``.
4. At the next edge the acknowledge of A reaches the second flop. The node takes
   it as the acknowledge of B and captures A's answer registers. B's response
   carries A's data and error flag.

A pin pulse of one ``ring_clk`` cycle gives a reset of exactly one edge, so the
case is reachable. The node now takes no request in its first cycle after a
reset (``settled`` in ``frs_ring_node``, ``SETTLE_EDGE`` in the model), which
gives the acknowledge time to reach the second flop. The committed model holds
that design and passes. The run with ``SETTLE_EDGE`` false still gives the trace
above, which shows that the settle cycle is what removes it. The other changes
that passed the model were a guard on both synchronizer flops, which reads a
first synchronizer stage, and a ``core_ready`` synchronizer reset to 0, which
answers opcode 3 for two edges after every ring reset.

Decisions
~~~~~~~~~

Each choice was run against its alternative with a copy of the model in which the
constant concerned was changed. The variant runs were made before the settle
cycle was added, with ``GUARD_BOTH_STAGES`` true, so that the counterexample above
did not hide other results, unless stated.

.. list-table::
   :header-rows: 1

   * - Choice in the RTL
     - Alternative run
     - Result of the alternative
   * - The node takes no request in its first cycle after a ring reset.
     - ``SETTLE_EDGE`` false
     - Fails with "acknowledge of another take" (the trace above).
   * - The node takes no request while it sees ``ack`` high.
     - no guard, with resets of two edges
     - Passes. At a ratio of 10 the guard only matters after a reset of one
       edge, where it must also see the first flop.
   * - Neither synchronizer on the ring side is reset.
     - ``core_ready`` synchronizer reset to 0
     - Passes, with and without the guard on both flops. The reset adds two
       edges of opcode 3 answers after every ring reset.
   * - The core arms only when ``core_ready`` is high.
     - armed by a low ``req`` during the clear
     - A request taken during the core reset is served after the clear,
       although the core reset began after its take.
   * - When ``core_ready`` low and ``ack`` high reach the node in the same edge,
       the node captures the acknowledge.
     - withdraw first
     - Passes. Both orders meet the specification.
   * - ``clk`` runs at least ten times as fast as ``ring_clk``.
     - ratios of 2 to 6
     - 2 fails with either fix: a core that saw the request before the reset
       raises ``ack`` after the reset edge, and the acknowledge reaches the node
       as that of the next access. 3 and above pass, but only because the model
       has no delay on ``req`` and ``ack``. With the delays that the
       constraints allow (up to 1,000 ps each) an acknowledge can arrive late
       enough at a ratio of 3 to answer the next read, so the specification
       asks for 10.
   * - The clear lasts at least three ``ring_clk`` cycles.
     - two cycles
     - The clear ends before the node has seen ``core_ready`` fall, and the core
       serves an access that the node took during the reset.

The branches of ``frs_regs`` that give no acknowledge when ``req`` has fallen
during the service are never reached in the model at a ratio of 3 or more. A request is high
for at least one ``ring_clk`` cycle, so the core always captures and answers it
while it still sees it.

Findings for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The counterexample above contradicted the Ring reset section, which states that
  an old acknowledge can never be taken for a later access. The settle cycle is
  now in the RTL and in the specification.
* Without delays on the crossing lines the handshake needs ``clk`` at least
  three times as fast as ``ring_clk``. Those lower ratios passed only without
  delays, and the specification states ten, which holds with the delays that
  the constraints allow. 1.0 GHz and 100 MHz meet it.
* The rule that after its clear the core serves nothing until it has seen the
  request line low holds as built, because ``armed`` needs ``core_ready``.

Testbench cases
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence and expected result
     - Place
   * - ``ring_reset_short``
     - A one-cycle ``ring_rst_n`` pulse at each half ring cycle of a register
       read in the handshake, for four ring cycles after the take. The master
       retries the same read when no response comes. The read must return the
       register's value, and a request passed on shortly after the reset counts
       as a pass.
     - bench run ``test=ring_reset``, case ``ring_reset_short``
   * - ``ring_reset_second_access``
     - A register or copy-map read is taken, and a one-cycle ``ring_rst_n``
       pulse places the node's reset edge one to eight ring cycles after the
       take. Another access reaches the node at the third, fourth or fifth ring
       edge after the pin rises (the third is the settle cycle): a read of
       another register, a copy-map write with a read-back, or a refused write
       to ``STATUS``. Its response must carry its own data and opcode, and a
       request in the settle cycle must be passed on unchanged.
     - bench run ``test=ring_reset``, case ``ring_reset_second_access``
   * - ``core_reset_withdraw_write``
     - A core reset begins while a write is waiting in the handshake. The write
       gets opcode 3. A copy-map row reads 0 after the clear. After a withdrawn
       ``CONTROL.enable`` write, ``desc_ready`` stays low with a descriptor
       waiting until ``enable`` is written again.
     - bench run ``test=core_reset``, case ``core_reset_withdraw_write``, with a
       copy-map write and with a ``CONTROL`` write
   * - ``reset_overlap_access``
     - A ring reset ends while the core is still in its clear, and an access
       reaches the node at the third, fourth or fifth ring edge after the pin
       rises. The ring reset is held across the core reset or is a one-cycle
       pulse inside the clear. The access (a ``CONTROL`` read, a ``CONTROL``
       write or a copy-map write) gets opcode 3, or is passed on in the settle
       cycle and then gets opcode 3.
     - bench run ``test=core_reset``, case ``reset_overlap_access``
   * - ``core_reset_after_serve``
     - ``rst_n`` falls between about 1 ns and 43 ns after the ring edge at which
       the node takes a copy-map write, which spans the serve, the acknowledge
       and its release, while a burst fills one flow bank queue and one dedup
       bank queue. Either opcode is allowed, and the row reads 0 after the
       clear.
     - bench run ``test=core_reset``, case ``core_reset_after_serve``

In ``ring_reset_second_access`` a reset edge one ring cycle after the take is
the counterexample's position, and an access at the third edge after the pin
rises meets the settle cycle. At the clock ratio of the bench the core serves
that access before the old acknowledge reaches the second flop, so its answer
registers already hold its own result. The response data therefore cannot show
the counterexample, and the case detects a missing settle cycle through the
request that must be passed on. The ``ring_reset`` run with ``settled`` removed
from a copy of the node fails on that check.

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

The flow bank cases are in bench run ``test=same_flow``: ``bank_single_flow_burst``
is its first sequence (160 descriptors of one flow at full rate),
``bank_back_to_back_row`` its sweep of one row met again at every spacing (two
keys of one row one cycle apart, then the first again), and
``scan_slot_collision`` its lookups racing the scan with the flow prescaler and
the timeout at their smallest settings. ``scan_margin`` is in bench run
``test=ageing``, case ``scan_margin``, which meets a flow at exactly
``FLOW_TIMEOUT`` and one tick later with the flow prescaler at 0, but with a
timeout of 40 ticks rather than the largest.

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

The times below are from one ``make -k -f model/model.mk model`` run on a machine
with 15 hardware threads. The verifier uses every thread, so a machine with fewer
threads takes longer.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Wall time
     - Verdict
   * - ``ring_handshake``
     - 102,446
     - 303,235
     - below 1 s
     - pass
   * - ``flow_bank``
     - 5,572,156
     - 37,837,336
     - 39 s
     - pass
   * - ``flow_bank_hold``
     - 290,048
     - 1,970,464
     - 23 s
     - pass
   * - ``flow_bank_reorder``
     - 613,872
     - 3,908,080
     - 33 s
     - pass

The whole target took 1 min 38 s including translation and compilation. The
``ring_handshake`` row is from ``make -f model/model.mk model-ring_handshake``
after the settle cycle was added (4 s including compilation); the same model
with ``SETTLE_EDGE`` false fails with "acknowledge of another take". The
three flow bank models were not changed. The ring handshake variants were run
from copies of the model with one constant changed, each in less than a second.

.. list-table::
   :header-rows: 1

   * - Variant
     - States
     - Verdict
   * - resets of at least two edges
     - 101,435
     - no safety error
   * - guard on both flops
     - 102,446
     - pass
   * - guard on both flops, ratio 2
     - 6,595 at the error
     - acknowledge of another take
   * - guard on both flops, ratio 3 to 6
     - 39,680 to 65,378
     - pass
   * - ``core_ready`` synchronizer reset to 0
     - 120,010
     - pass
   * - armed during the clear
     - 3,913 at the error
     - access served although a core reset began after it was taken
   * - clear of two ring cycles
     - 3,444 at the error
     - access served although a core reset began after it was taken

The guard on both flops passes completely, covers included. The runs with
resets of at least two edges leave the cover property "idle node sees an
acknowledge left from a dropped take" unreached, because the acknowledge has
fallen before the node leaves the reset, and fail on it for that reason alone.
