closing-bench: bench cases for closing flows on release 1.2 and release 1.3
===========================================================================

Release 1.3 writes the way of a TCP flow aged when a lookup takes it to state 4
and counts a closing hit in ``AGED_OUT`` (interface specification, "Closing
flows"). Seven bench cases for that rule are in ``eco/closing_bench.patch``, a
patch to ``tb/`` that adds them to ``frs_tb.sv`` and adds a flow script for the
closing mix to ``frs_stimulus.sv``. Their runs are listed in
``eco/bench_tests.txt``. Every case compares each decision with the reference
model, as the released bench does. It also checks decision kinds, TCP states,
bit 63 and ``AGED_OUT`` counts against values taken from the specification, so a
case fails on release 1.2 even though that release's model agrees with its RTL.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Settings (prescale, timeout)
     - What it sends and checks
   * - ``closing_hit``
     - 1023, 2047
     - RST on a hit and FIN after FIN, in way 0 and in way 1 beside a live flow,
       80 sequences in fresh rows. The same flow, or a third flow of the row,
       follows the close 1 to 8, 12 and 300 cycles later (exact acceptance
       cycles). The next descriptor must be a new flow with bit 63 and the one
       right behind it a hit. The flow in the other way still hits, and after a
       third flow the closed flow is not tracked. Before these, RST and FIN on
       flows that are not TCP, and one FIN on TCP, keep the way. ``AGED_OUT``
       rises by exactly one for each closing hit.
   * - ``closing_new``
     - 1023, 2047
     - A new TCP flow with RST (new flow, state 4, bit 63 clear) in an empty row
       and in way 1 beside a live flow, followed 1 to 8 and 100 cycles later by
       the same flow (new flow, bit 63 set) or a third flow. ``AGED_OUT``
       unchanged over 36 sequences.
   * - ``closing_untracked``
     - 1023, 2047
     - An RST flow not tracked in a row of two live TCP flows, between hits of
       both ways at spacings of 1 to 8 cycles. Both ways must go on hitting with
       state 2 and ``AGED_OUT`` must stay the same. Then one live flow is closed
       and the RST flow must take its way (new flow, bit 63).
   * - ``closing_expired``
     - 0, 100
     - A closing hit (RST or FIN after FIN, in either way) while the other way
       holds an expired entry, TCP or not. The closing hit gives state 4 with
       bit 63 clear. The closed flow, and the expired flow when it is TCP, then
       come back as new flows with bit 63.
       ``AGED_OUT`` is read around every sequence and must rise by the closing
       hit, the expired entry and the closes that end the sequence. Also a new
       RST flow on an expired way (bit 63 set, one count for the expired entry).
   * - ``closing_scan``
     - 0, 300
     - The other way holds an entry old enough for the scan (565 or 566 ticks,
       limit 556), and the close is accepted from 14 cycles before to 4 cycles after
       the visit of that row takes the port, in both ways (38 rows). Each row's
       ``AGED_OUT`` must rise by exactly 4, with the old entry counted once,
       whether the scan or the lookup ages it.
   * - ``closing_aged_out``
     - 0, 100
     - 16 flows closed, reopened and closed again give exactly 32 counts while
       no entry is old enough for the scan. 24 entries are then left to expire.
       Closes read beside them while they are young count exactly. Past 356
       ticks the count lies between the closes and the closes plus 24. Past
       1,396 ticks it is exact again, and closed entries are not counted twice.
   * - ``closing_traffic``
     - 63, 100
     - 16,000 descriptors from 1,200 open flows, 20% of all flows ending with
       RST or FIN after FIN (a third of them with 1 to 3 late descriptors),
       15% not TCP. The stream is built before bring-up, so it is the same on
       both releases. The counters are read and printed before any check. No
       decision of a flow after one in state 4 may be a hit, and when no other
       descriptor of its row came between, it must be a new flow with bit 63.

Runs
----

Both runs used signoff 1.6d with ``--only bench -j 2`` and the bench's default
seed (``+verilator+seed+1``, no ``+seed``), at commit 2444c83 with the patches
of 1b9f247 and ``eco/eco.mk`` of 23b7995.

Release 1.2 is a copy of 2444c83 (``git archive``) in
``/var/cache/eco1-b/r12p``, with the bench patch applied to the released
``tb/`` (without the model patch), the released RTL, and the seven runs added to
its ``design.json``::

    signoff run signoff/frs.toml --only bench -j 2 --out /var/cache/eco1-b/out-r12-closing

Release 1.3 is another copy in ``/var/cache/eco1-b/r13``, with ``make eco1``
building ``build/eco1`` from the RTL, model and bench patches::

    signoff run signoff/frs_eco1.toml --only bench -j 2 --out /var/cache/eco1-b/out-eco1

The release 1.2 run ends with ``FAIL bench 16 of 23 items passed`` and the
release 1.3 run with ``PASS bench 23 of 23 items passed``. In both runs the 12
released runs pass with the patch applied. Simulation took 9.4 s and 10.7 s in
total (``rtl_simulation_s``), and the longest new run took 0.9 s of CPU
(``closing_scan``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Release 1.3
     - First failure on release 1.2
   * - ``closing_hit``
     - fail
     - pass
     - way 0, RST, same flow 1 cycle later: hit in state 4, expected new flow
       with bit 63
   * - ``closing_new``
     - fail
     - pass
     - way 0, same flow 1 cycle after the RST: hit in state 1, expected new
       flow with bit 63
   * - ``closing_untracked``
     - fail
     - pass
     - second part, RST flow after a close: not tracked, expected new flow with
       bit 63
   * - ``closing_expired``
     - fail
     - pass
     - way 0, RST, expired flow not TCP: closed flow again is a hit, expected
       new flow with bit 63
   * - ``closing_scan``
     - fail
     - pass
     - way 0, close 14 cycles before the visit: closed flow again is a hit
   * - ``closing_aged_out``
     - fail
     - pass
     - ``AGED_OUT went from 0 to 0, expected 32 more``
   * - ``closing_traffic``
     - fail
     - pass
     - 140 hits after a close

The seven runs were also repeated on the release 1.3 copy with ``+seed=2`` to
``+seed=6`` from the command line in the ``.cmd`` files, and all 35 passed.

Closing mix
-----------

Lines from ``run.test=closing_traffic.log`` of the two runs. The stream is the
same in both (3,215 flows, 631 of them closing, checksum ``1da2d28b``).

.. list-table::
   :header-rows: 1

   * - Counter at the end
     - Release 1.2
     - Release 1.3
   * - ``DESCRIPTORS``
     - 16,000
     - 16,000
   * - ``NEW_FLOWS``
     - 2,694
     - 2,850
   * - ``HITS``
     - 10,583
     - 10,724
   * - ``NOT_TRACKED``
     - 2,723
     - 2,426
   * - ``AGED_OUT``
     - 619
     - 921

``NOT_TRACKED`` falls by 297 (10.9%) with the change. On release 1.3 the
decisions in state 4 are 376 hits, 4 new flows and 28 not tracked. The next
descriptor of a closed flow was a new flow with bit 63 at once in 72 cases, a
new flow after other flows of its row in 22, not tracked in 17 and a hit in
none. On release 1.2, 140 of them were hits::

    closing_traffic: next descriptor of a closed flow: 0 new with bit 63 at once, 0 new after other flows of the row, 6 not tracked, 140 hits
    BENCH FAIL closing_traffic: 140 hits and 0 other decisions against the closing rule; descriptor 1175 (packet 1175) is a hit after its flow closed: 1144749700000000

Open points
-----------

The first part of ``closing_untracked`` cannot fail on release 1.2, because a
lookup that is not tracked leaves the row unchanged in both releases. It guards
the change against writing the row of a flow that is not tracked. The case fails
on release 1.2 only in its second part. The same holds for the ways kept by RST
and FIN on flows that are not TCP, and by one FIN, at the start of
``closing_hit``.

With the seven runs, ``build/eco1/design.json`` lists 19 bench runs, and
signoff's design check allows at most 12::

    signoff run signoff/frs_eco1.toml --only design -j 2 --out /var/cache/eco1-b/out-eco1-design
    FAIL  design       13 of 14 items passed, 13 s
            fail bench/runs: 19 runs (at most 12)

The runs must therefore be merged, or some released runs must be combined,
before release 1.3 can pass a whole sign-off. Coverage, mutants and gatesim
were not run with the new cases.

Three points in the specification were read as follows:

* "The next descriptor of that flow finds the aged way and is a new flow with bit
  63 set" holds only if no other descriptor of the row comes between, because
  another flow can take the aged way. ``closing_traffic`` requires it only in
  that case, and otherwise requires only that the decision is not a hit.
* A new RST flow that replaces an expired entry is counted once, for the expired
  entry ("replaced while expired"), although the new flow itself "is not
  counted". ``closing_expired`` expects that one count, and release 1.3 gives it.
* "Counts every closing hit at once" does not say in which cycle. The cases read
  ``AGED_OUT`` only after every decision has left and 40 more cycles have
  passed, so they do not pin down the cycle in which the count is made.
