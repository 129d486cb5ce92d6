closing-bench: bench cases for closing flows on release 1.2 and release 1.3
===========================================================================

Release 1.3 writes the way of a TCP flow aged when a lookup takes it to state 4
and counts a closing hit in ``AGED_OUT`` (interface specification, "Closing
flows"). The bench cases for that rule are in ``eco/closing_bench.patch``, a
patch to ``tb/`` that is applied after the model patch for release 1.3 and to the
released ``tb/`` alone for release 1.2. Every case compares each decision with
the reference model, as the released bench does. It also checks decision kinds,
TCP states, bit 63 and ``AGED_OUT`` counts against values taken from the
specification, so a case fails on release 1.2 even though that release's model
agrees with its RTL.

Arrangement
-----------

The design check allows at most 12 bench runs, and the 12 released runs fill
that limit. The cases therefore run inside the patched ``tcp`` run. It first
makes the released tcp checks, then runs the nine cases in turn. Before each
case the core is reset and the case brings the block up with its own settings,
so no case depends on the tables, counters or time bases that an earlier one
left. A failed check in a case is logged as ``BENCH FAIL NAME: ...`` and ends
that case only, so every case logs a verdict (``NAME: pass at clk cycle N`` when
it passes). The run ends with ``BENCH FAIL`` naming every failed case, and with
``BENCH PASS`` only when none failed. A case can still be run alone with
``+test=NAME``.

``eco/bench_tests.txt`` is empty and ``eco/eco.mk`` is unchanged, so
``build/eco1/design.json`` lists exactly the released runs. The watchdog of each
case now counts from the case's start, and ``closing_traffic`` builds its stream
from the run's seed after clearing the packet counter and the copy-map rows, so
the stream is the same on both releases whatever the cases before it did.

Cases
-----

Seven cases are described in the earlier form of this record (commit e05bd16)
and are unchanged in what they send and check. Two are new.

.. list-table::
   :header-rows: 1

   * - Case
     - Settings (prescale, timeout)
     - What it sends and checks
   * - ``closing_beside_live``
     - 1023, 2047
     - 24 rows, with the flow in way 0 or way 1 and another TCP flow in the
       other way in state 1, 2, 3 or 5. The flow is closed by RST or by FIN
       after FIN, or given a single FIN that closes nothing. 1 to 8 cycles
       later the other flow hits twice (flags 0, then ACK) with its own state, a
       third flow takes the closed way (new flow with bit 63), the other flow
       hits again and a fourth flow is not tracked. After a single FIN the
       third flow is not tracked and the first flow still hits in state 3.
       ``AGED_OUT`` rises by exactly one for each closing hit.
   * - ``closing_scan_queue``
     - 0, 2047
     - 64 rows, each holding two live TCP flows (state 2, or state 3 after a
       FIN). From 30 cycles before the scan visit of the row is owed, 63
       descriptors into four other rows of the bank keep its queue full, all
       carrying RST, or FIN when the flows are in state 3. The close of one flow
       of the row is placed at positions 1 to 32 of that stream. The close must
       be a hit in state 4 with bit 63 clear, the closed flow must then come
       back as a new flow with bit 63, and the other flow must hit twice in its
       state. The case also checks from the acceptance cycles that
       ``desc_ready`` fell before each visit and that the stream went on for at
       least 30 cycles after it.

In ``closing_scan_queue`` the queue was full from at least 8 cycles before each
visit, and the closes were accepted from 29 cycles before to 12 cycles after
it. That the visit itself is issued while the queue is full is taken from the
visit schedule in the specification. The ports do not show it.

Runs
----

All runs used signoff 1.6d with ``-j 2`` and the bench's default seed, at
commit 3184d04 with the RTL patch of 9c1b50e (the hit term reads the RST and
FIN flags and the stored state).

Release 1.3 is ``build/eco1`` in the repository, built by ``make eco1``::

    signoff run signoff/frs_eco1.toml --only design,bench -j 2 --out /var/cache/eco1-c/eco1
    signoff run signoff/frs_eco1.toml --only coverage,mutants -j 2 --out /var/cache/eco1-c/eco1-mut

Release 1.2 is a copy of 878f000 (``git archive``) in ``/var/cache/eco1-c/r12``
with the bench patch applied to the released ``tb/`` and nothing else
changed::

    signoff run signoff/frs.toml --only design,bench -j 2 --out /var/cache/eco1-c/r12-closing

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - design
     - pass, 14 of 14 (12 runs)
     - pass, 14 of 14 (12 runs)
   * - bench
     - fail, 15 of 16, only ``test=tcp``
     - pass, 16 of 16
   * - ``rtl_simulation_s``
     - 9.1
     - 12.7
   * - coverage
     - not run
     - pass, lines 99.7% (598 of 600), branches 99.3% (291 of 293)
   * - mutants
     - not run
     - pass, 30 of 30 caught (1 more proved equivalent), control 19 of 20

On release 1.2 the released tcp checks pass and each closing case fails at its
first check of the closing rule. The tcp run took 3.8 s of CPU on release 1.3
and 0.9 s on release 1.2, where the cases stop early.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2
     - Release 1.3
     - First failure on release 1.2
   * - ``closing_hit``
     - fail
     - pass
     - way 0, RST, same flow 1 cycle later: hit in state 4, expected new flow
       with bit 63
   * - ``closing_beside_live``
     - fail
     - pass
     - way 0, RST, other flow in state 1: third flow not tracked, expected new
       flow with bit 63
   * - ``closing_new``
     - fail
     - pass
     - way 0, same flow 1 cycle after the RST: hit in state 1
   * - ``closing_untracked``
     - fail
     - pass
     - second part, RST flow after a close: not tracked
   * - ``closing_expired``
     - fail
     - pass
     - way 0, RST, expired flow not TCP: closed flow again is a hit
   * - ``closing_scan``
     - fail
     - pass
     - way 0, close 14 cycles before the visit: closed flow again is a hit
   * - ``closing_scan_queue``
     - fail
     - pass
     - RST, close at position 1: closed flow again is a hit
   * - ``closing_aged_out``
     - fail
     - pass
     - ``AGED_OUT went from 0 to 0, expected 32 more``
   * - ``closing_traffic``
     - fail
     - pass
     - 132 hits after a close

The release 1.3 tcp run was repeated from its ``.cmd`` file with ``+seed=2`` to
``+seed=6``, and all five passed with every case.

The one surviving mutant holds ``clear`` at 1 in ``clear && !core_ready`` of
``frs_control``, which leaves the copy-map clear enable as ``!core_ready``
alone. The specification lists this change under "Changes that no port
observes", because the two differ only before the first reset. No test was
added for it. None of the 51 drawn mutants lies in the closing term, and the
mutants were caught by the latency, flush, ageing, same_flow and virus runs.
The two uncovered lines and two uncovered branches are in ``frs_regs`` (lines
189 to 198), which the change does not touch.

Closing mix
-----------

Lines from ``run.test=tcp.log`` of the two bench runs. The stream is the same in
both (3,192 flows, 634 of them closing, checksum ``54a0621a``). It differs from
the stream of the earlier record because it is now built from its own seed.

.. list-table::
   :header-rows: 1

   * - Counter at the end
     - Release 1.2
     - Release 1.3
   * - ``DESCRIPTORS``
     - 16,000
     - 16,000
   * - ``NEW_FLOWS``
     - 2,719
     - 2,870
   * - ``HITS``
     - 10,649
     - 10,786
   * - ``NOT_TRACKED``
     - 2,632
     - 2,344
   * - ``AGED_OUT``
     - 641
     - 924

``NOT_TRACKED`` falls by 288 (10.9%) with the change, as in the earlier stream
(297, 10.9%). On release 1.3 the next descriptor of a closed flow was a new flow
with bit 63 at once in 69 cases, a new flow after other flows of its row in 16,
not tracked in 21 and a hit in none. With seeds 2 to 6 release 1.3 gave
``NOT_TRACKED`` between 2,229 and 2,559. Release 1.2 was not run with those
seeds::

    closing_traffic: next descriptor of a closed flow: 0 new with bit 63 at once, 0 new after other flows of the row, 7 not tracked, 132 hits
    BENCH FAIL closing_traffic: 132 hits and 0 other decisions against the closing rule; descriptor 1056 (packet 1056) is a hit after its flow closed: 1905342000000000

Open points
-----------

Gatesim was not run with the new cases.

The first part of ``closing_untracked``, the ways kept by RST and FIN on flows
that are not TCP and by one FIN at the start of ``closing_hit``, and the single
FIN rows of ``closing_beside_live`` cannot fail on release 1.2. They guard the
change against writing a row that it must not write.

Two points in the specification were read as follows:

* A new RST flow that replaces an expired entry is counted once, for the expired
  entry ("replaced while expired"), although the new flow itself "is not
  counted". ``closing_expired`` expects that one count, and release 1.3 gives it.
* "Counts every closing hit at once" does not say in which cycle. The cases read
  ``AGED_OUT`` only after every decision has left and 40 more cycles have
  passed, so they do not pin down the cycle in which the count is made.
