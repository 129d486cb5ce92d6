release-1.1: the release run
============================

Release 1.1 of ``frs`` is commit 5b631b4, tagged ``frs-1.1``. Its stages are
route-9's: one ``make signoff`` in a clean clone of 821cad9 beside the locked
limits, with an empty build folder and an empty ``HOME``, at the default
thread counts (8, and 14 for detailed routing), on a 15-core machine with
47 GB and no swap. The run was stopped at 07:33 in its final stage, at the end
of one working session, and ``make signoff`` was started again in the same
clone and environment at 08:38 in the next, on the same machine. The content
stamps left synthesis to the ECO as route-9 had built them, and the run went
on from the final stage. ``make signoff`` then ended with status 0 at 11:20,
and ``signoff run signoff/frs.toml --release`` on the same build ended
``SIGNOFF PASS`` at 11:19. The release was therefore built in two parts, not
by one uninterrupted run, and no stage was built twice.

5b631b4 adds only the signoff record renewed from this build (below). While
``make signoff`` wrote the views, its recipe was held before the read-back and
sign-off steps from 09:26 to 09:46, the clone was moved from 821cad9 to
5b631b4 (which changes no stage input), and the recipe went on.

Against route-7 (38b7145) the release changes the ECO's timing session, which
reads the committed SDC on the extracted layout (63d6d8f), and the shift mode,
which leaves ``scan_en`` free with an input delay on ``clk`` so that signoff
times its tree into every SE pin and clock gate at 10 ns (63d6d8f).
``same_flow`` checks the scan schedule in every bank (396e8c4), and detailed
routing runs on 14 threads by default (821cad9).

Verdict
-------

::

    SIGNOFF PASS frs: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs gave this line: the sign-off step of ``make signoff``
(``build/frs/signoff``, 74 min) and ``--release`` (its own folder, 90 min,
beside the read-back and the sign-off step). ``lock`` passed in both. Every
project check passed: the read-back of the views (abstract, GDS against the
abstract, flat netlist at SS, TT and FF, models against the block, early
libraries), the scan shift through all 16 chains, the four-state reset runs on
the synthesized and final netlists, the targets, and every check's bad case.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to ECO
     - 4 h 59 min (route-9)
     - detailed routing 0 violations after 5 passes; ECO functional setup
       -43.4 -> +20.5 ps, hold +3.5 -> +5.3 ps
   * - final
     - 10 min
     - GDS and netlist
   * - views
     - 40 min
     -
   * - held for the record
     - 20 min
     -
   * - read-back
     - 12 min
     - passed
   * - signoff
     - 74 min
     - PASS, 30 checks
   * - IR map and own checks
     - 8 min
     - passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - route-7
   * - functional setup at SS
     - +20.5 ps (``u_control.desc_ready`` to flow bank 5's scan counter)
     - +20.5 ps
   * - hold at SS, TT, FF
     - +17.0, +10.3, +5.9 ps
     - +17.0, +10.3, +5.9 ps
   * - shift setup at SS
     - +785.1 ps, with ``scan_en`` timed
     - +785.1 ps, ``scan_en`` held
   * - clock skew at SS (``make targets``)
     - 61.3 ps
     - 61.3 ps
   * - port registers from the mean, SS, TT, FF
     - 25.1, 29.5, 32.1 ps
     - 25.1 ps at SS
   * - clock pin slew at TT
     - 53.2 ps
     - 53.2 ps
   * - worst slew at SS and FF
     - 277.1 and 276.0 ps
     - 277.1 and 276.0 ps
   * - power at TT, virus run
     - 54.75 mW, 21.28 mW of it the SRAMs (estimate)
     - 54.7 mW
   * - IR drop, VDD and VSS
     - 1.08% (7.54 mV), 0.84% (5.85 mV)
     - 1.08%, 0.84%
   * - placed cells, cell area
     - 96,261, 15,654.7 um2
     - 96,261
   * - wire length, vias
     - 876,871 um, 1,046,883
     - 876,872 um
   * - timed endpoints, excepted endpoints
     - 123,447, 1,116
     - 99,752, 708

Every layout figure equals route-7's, as the equal router counts of route-9
foretold.

The signoff record
------------------

With ``scan_en`` timed in the shift mode, signoff times 123,447 endpoints
(99,752 before), 1,116 of them under an exception (708), with 16 max-delay
bounds (6); the extra ones are the SE pins and the 136 ``ring_clk`` loads
bounded by one shift cycle. Those figures are more than 2% from the record, so
``signoff run --only sdc,constrained,exceptions --record`` ran on this build in
a second clone sharing its build folder (54 min), and its renewed
``runs/signoff.csv`` is 5b631b4. Both verdicts above compared against it and
passed ``record`` (17 of 17).

The ECO's timer against signoff's
---------------------------------

``flow/frs/eco_timer.tcl`` with the committed SDC (the ECO's session since
63d6d8f) on the final database and signoff's SS extraction reads +20.50 ps on
the worst functional path, from ``u_control.desc_ready`` to
``g_flow_bank[5].u_bank.u_scan.owed[5]``. signoff reads +20.504 ps on the same
path. The ECO's repair target of 18 ps is therefore margin on signoff's own
figure, and the 5 to 7 ps by which the former session read better than signoff
(route-4, route-5) is gone.
