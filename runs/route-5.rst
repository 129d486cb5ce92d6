route-5: ECO to a setup target on route-4's routed database
===========================================================

``make signoff THREADS=8`` from a clean checkout of commit 6fe66d3, whose only
flow change from route-4's commit 3a22857 is the ECO's setup target (10 ps
instead of zero). The checkout's build folder was given route-4's saved stages
up to detailed route (synthesis, floorplan, placement, clock tree, route).
Their input stamps are equal at both commits, so the flow went on from the
ECO stage, as it would in route-4's own checkout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO
     - 5 min
     - functional setup -18.5 -> +12.1 ps with 227 cells to SLVT (8,573 SLVT
       in all), setup with ``scan_en`` free +5.9 ps, hold -3.7 -> +3.0 ps with
       16 cells one threshold up
   * - final
     - 10 min
     - GDS
   * - views
     - 28 min
     - every view of the time (the early libraries came later)
   * - signoff
     - 65 min
     - ``SIGNOFF FAIL``, below

signoff
-------

::

    SIGNOFF FAIL frs (not signed off): 27 passed; failed: clocks, electrical, record;
      not applicable: frozen, antenna, levels, faults
    fail port_skew/func/SS/clk: 0.054299 ns (at most 0.05), g_flow_bank[0].u_bank.u_read.q[46]$_DFF_P_/CLK
      at 0.4738, mean 0.4195; 2 of 1776 port registers over
    fail slew/func/SS: 42 pins over; worst _105787_/A 0.3345 ns (at most 0.32), _105785_/A 0.3343 ns (at most 0.32)
    fail slew/func/TT: 38 pins over; worst _105787_/A 0.3338 ns (at most 0.32)
    fail slew/func/FF: 50 pins over; worst _105787_/A 0.3611 ns (at most 0.32)
    fail power_mw: 54.995, recorded as 53.714 (within 1.07)

Setup now passes: +7.0 ps at SS in the functional mode, against the ECO's own
+12.1 ps, and +730.7 ps in the shift mode. Hold is +3.3 ps at FF and +8.4 ps
at SS. Both are below route-2's +10.4 and +4.8 ps. The ECO's timer reads setup
5 to 7 ps better than signoff (route-4: +1.8 against -5.2 ps), so the ECO's
targets became 18 ps for setup and 5 ps for hold after this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-4
     - route-5
   * - setup at SS, func (ps)
     - +10.4
     - -5.2
     - +7.0
   * - hold at FF (ps)
     - +4.8
     - +3.2
     - +3.3
   * - port skew at SS (ps, at most 50)
     - met
     - 54.0
     - 54.3
   * - slew, pins over 320 ps at SS
     - 2
     - 42
     - 42
   * - clock pin slew at TT (ps, at most 60)
     - 144.59 on 1 pin
     - 53.8
     - 53.8
   * - power at TT, virus run (mW)
     - 53.7
     - 55.0
     - 55.0
   * - static IR drop (%, at most 2.4)
     - 0.93
     - 1.06
     - 1.06
   * - placed cells
     - 94,556
     - 96,543
     - 96,543
   * - wire length (um)
     - 875,295
     - 876,872
     - 876,872

The port skew and slew misses are route-4's and have the causes given in its
record: two port registers of flow bank 0's read branch behind the tree
builder's delay buffers (fixed in the clock stage after cts-4, not yet routed),
and six placement-repair nets with 53 to 122 loads whose routed wires reach
334.5 ps at SS. route-2's clock pin slew miss (144.59 ps) is gone: 53.8 ps is
the worst clock pin at TT.

Slew repair on the routed database
----------------------------------

An ECO step that splits the six nets' far loads behind 17 new BUFx4 buffers
and routes them incrementally was tried on route-4's ECO database. Detailed
routing stopped after its first tenth::

    [ERROR DRT-1231] Pin g_dedup_bank\[0\].u_bank.u_queue.g_entry\[1\].u_entry.q\[21\]$_DFF_P_/SE
      does not have access point

The flop stands at (126.5, 8.4) um, far from every new buffer, and its
``scan_en`` leaf net kept its wires, as route-1's ECO with hold buffers had
seen. A second try on the same database, with that net's wires taken out
too so that it was routed again from its guides, got past that point: the
first pass reached 30% with 1,382 violations and no DRT-1231 after 20 min. It
was stopped there to leave memory for the release run (about 29 GB on 6
threads, with pin access alone taking 21 min). Run again to its end on 8
threads, it stopped at 50% of the first pass on another untouched ``scan_en``
pin::

    [ERROR DRT-1231] Pin g_dedup_bank\[3\].u_bank.u_port.u_read_hold.q\[19\]$_DFF_P_/SE does not have access point

Each retry costs about an hour on this design, so taking out nets one error
at a time is not a workable ECO here. The step is not in the flow.

The project's own checks
------------------------

``make targets`` on the final database: clock skew 96.7 ps at SS over 23,404
registers against 80 ps (5th to 95th percentile 62.8 ps), SLVT 4.4% of cells.
The scan shift and reset simulations passed, and every own check rejected its
bad case. The view read-back passed the abstract and the flat netlist at SS, TT
and FF with no unconstrained endpoint, and failed the model's output hold by
13.5 to 21.2 ps, which the early libraries (after this run) remove.
