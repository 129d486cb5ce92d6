route-9: release run of 821cad9, stopped after the ECO stage
============================================================

``route-9`` was meant as release 1.1's run: one ``make signoff`` from a clean
clone of 821cad9 beside the locked limits, with an empty build folder and an
empty ``HOME``, at the default thread counts (8, and 14 for detailed routing
since 821cad9), on a 15-core machine with 47 GB (48,330 MiB) and no swap. It
started at 02:31 and was stopped at 07:33, in the final stage after the ECO
stage, because the rest of the run (final, views, read-back, signoff, IR map
and own checks) could not end in time for its results to land in the same
session. It gives no verdict.

Beside it, from 02:33 to 03:03, a clean clone of 821cad9 passed ``.ci/run``
(6 of 6, 1,769 s).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 19 min, with ``.ci/run`` beside it
     -
   * - clock tree and repair
     - 23 min
     - 2,561 hold buffers, as in route-7
   * - global route and repair
     - 26 min
     - overflow 0; 276 slew violations, 160 buffers in 185 nets; 341 hold
       buffers, as in route-7
   * - detailed route, 14 threads
     - 3 h 44 min (routing 3 h 33 min), 46 h 22 min of CPU
     - 0 violations after 5 passes; router peak 44,819 MB
   * - ECO
     - 6 min
     - functional setup -43.4 -> +20.5 ps with 418 cells to SLVT, hold
       +3.5 -> +5.3 ps with 12 cells one threshold up
   * - final
     - stopped
     -

Detailed routing, pass by pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Elapsed
     - CPU
     - Violations after it (route-7)
   * - 1
     - 57 min 51 s
     - 12 h 38 min
     - 37,828 (37,828)
   * - 2
     - 1 h 13 min 56 s
     - 16 h 30 min
     - 4,914 (4,914)
   * - 3
     - 50 min 49 s
     - 11 h 12 min
     - 3,386 (3,386)
   * - 4
     - 26 min 55 s
     - 5 h 42 min
     - 114 (114)
   * - 5
     - 3 min 47 s
     - 20 min
     - 0 (0)

Every pass ended with route-7's count, and the route stage's database timed
as route-7's did in the ECO's former session (below), so the layout up to
detailed routing is route-7's. The router's own peak was 44,819 MB (its log's
figure, in MiB) in the second pass, against route-7's 44.76 GB; the whole
stage peaked at 45,894,552 KB resident (GNU time). The machine had 2,763 MiB
available at the lowest of the half-minute ``free`` readings (05:44), and no
swap.

This machine took 46 h 22 min of CPU for the routing that took route-7
15 h 15 min, about 3.0 times as much. 14 threads made the first pass 1.5
times as fast as route-8's on 8 threads (57 min against 1 h 27 min). Up to the
end of the ECO the run took 4 h 59 min. The rest took route-7 46 min, and the
ECO stage took twice route-7's time here, so a whole ``make signoff`` at the
default thread counts takes about 6.5 h on this kind of machine, and
``signoff run --release`` on its build about another hour. That is more than
a session leaves for a run whose results must land in it.

The ECO's timer on a routed database
------------------------------------

The ECO stage ran its new session (the committed SDC on the extracted layout,
since 63d6d8f) for the first time on a routed database. It read -43.4 ps of
functional setup and +3.5 ps of hold, moved 321 and then 97 cells to SLVT
(+20.5 ps) and 12 cells one threshold voltage up (hold +5.3 ps; setup with
``scan_en`` free -24.3 ps), leaving 8,863 SLVT cells. route-7's ECO, in the
former session, read -39.9 ps on the same layout and moved 410 cells.

Both sessions were run again on the route stage's database with the ECO's own
extraction (``flow/frs/eco_timer.tcl``, outside the flow's stages: the former
session reads the route stage's written SDC, the new one the committed SDC).
The worst functional setup path is the same in both: ``dec_ready`` to
``u_merge.out_word[1][42]``/D at SS.

.. list-table::
   :header-rows: 1

   * - Session
     - Slack
     - Data arrival
     - Register the input delay counts from (its clock arrival)
   * - former: route stage's written SDC
     - -39.87 ps
     - 1,355.98 ps
     - ``g_flow_bank[4].u_bank.u_compare.q[38]`` (432.06 ps)
   * - new: committed SDC on the extracted layout
     - -43.39 ps
     - 1,359.50 ps
     - ``g_flow_bank[2].u_bank.u_port.u_forward_hold.q[119]`` (435.58 ps)

Every cell and wire delay along the path is equal in the two sessions. The
whole difference, 3.52 ps, is the input delay's reference: the written SDC
keeps the register that the clock stage found nearest the mean clock arrival,
and the committed SDC picks the register nearest this layout's mean, as
signoff does on the final layout. That accounts for about half of the 5 to
7 ps by which the former session read better than signoff (route-4 and
route-5). The rest, and the one-path comparison against signoff's own report,
need signoff's run on a final database, which this run did not reach; the
corners loaded (slow and fast together in the ECO, one at a time in signoff)
are the other difference that the two sessions' scripts show.

The run went on in the next session, in the same clone, from its final stage,
and its build became release 1.1 (``runs/release-1.1.rst``).
