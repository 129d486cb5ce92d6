route-10: spare cells and global-route layer settings
=====================================================

``route-10`` built the layout of 3335990 from release 1.1's synthesis and
floorplan (route-9's stage databases, whose inputs the commit does not
change) through placement, the clock stage and global route, on the release
run's machine and partly beside its sign-off runs. It judges two changes
before any detailed route: the spare groups of ``flow/frs/spares.tcl``, and
global-route layer adjustments of 0.6 on M2, 0.45 on M3 and 0.15 on M4 to M7
in place of the platform's 0.25, set for the route stage alone.

The second change follows from route-9's detailed routing, which spent its
passes on M2 and M3 while global route had filled them to 29% and 32%. After
its first pass 22,630 of the 37,828 faults were on M2 (9,924 end-of-line
keep-out, 6,651 to recheck, 3,556 shorts) and 9,362 on M3.

Placement
---------

::

    [INFO FLW-0973] 99 spare groups (90 on the fine lattice, 0 to fill in, 9 on the coarse one), 1485 cells
    PASS  spares  (99 groups, 1485 cells)
    PASS  spare_reach  (20851 registers within 25 um of a group, the farthest at 20.2 um)

The spare cells are 1.7% of the 87,475 core cells after placement and 1.1% of
the cell area (173.2 um2). Placement repair resized 22 cells and inserted 219
buffers, as in route-9, and legalization's largest move was 19.2 um (18.8 um).
``signoff run --early`` on the placed database passed sdc, constrained and
exceptions with the spares in it (123,447 timed endpoints, as without them),
and so did the floorplan check with ``--chains``. The first try left the spare
cells off the supply nets, since ``global_connect`` passes over ``dont_touch``
cells; the script now connects them before it marks them.

Clock stage and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - After
     - Figure
     - route-10
     - route-9
   * - clock stage
     - functional setup (``scan_en`` held at 0), TNS
     - -82.0 ps, -1,518 ps
     - -17.1 ps, -80.4 ps
   * - clock stage
     - hold buffers
     - 2,693
     - 2,561
   * - global route
     - M2 and M3 demand
     - 205,837 and 403,729 (36.9% and 37.3%)
     - 327,737 and 511,906 (28.8% and 32.2%)
   * - global route
     - M4, M5, M6, M7 demand
     - 362,532, 244,628, 301,830, 9,859
     - 272,603, 144,745, 273,666, 1,209
   * - global route
     - wire length, overflow
     - 1,056,170 um, 0
     - 1,054,636 um, 0
   * - global route
     - functional setup, TNS, hold
     - -2.1 ps, -4.0 ps, +8.6 ps
     - -0.5 ps, -0.5 ps, +9.6 ps
   * - global route
     - setup with ``scan_en`` free, hold buffers
     - -17.0 ps, 466
     - -23.0 ps, 341

Timing at both stages was read with the flow's own estimates, placement and
global-route parasitics, the same script on both builds. The clock stage's
worst path runs from flow bank 4's SRAM to a clock-gate enable of its queue.
The tree builder made a different tree over the slightly moved placement, the
gate's clock came 36 ps earlier than in route-9, and repair did not reach the
path's last gates before its iterations ended. Global route's repair then
recovered it. The global-route stage took 45 min beside the release's two
sign-off runs (route-9: 26 min alone).

The layer settings moved 37% of the M2 demand and 21% of the M3 demand to M4
to M7 at the same wire length, with no overflow.

Detailed route
--------------

Detailed routing of this database was started at 12:38 on 14 threads, with
nothing else running, and was still in its third pass when this record was
written; the session's stop ends it.

.. list-table::
   :header-rows: 1

   * - Pass
     - route-10 elapsed
     - Violations after it
     - route-9 elapsed
     - Violations after it
   * - 1
     - 49 min 2 s
     - 30,087 (M2 15,977, M3 7,115)
     - 57 min 51 s
     - 37,828 (M2 22,630, M3 9,362)
   * - 2
     - 1 h 11 min 35 s
     - 3,563
     - 1 h 13 min 56 s
     - 4,914

The router peaked at 45,156 MB (route-9: 44,819 MB). The layer settings cut
the first pass's faults by 20% and its time by 15%, and left the second pass
about as long. That is far from the halving needed for a whole run of about
4 h on this kind of machine.

After the second pass the 3,563 faults were these, from the router's own
table:

.. list-table::
   :header-rows: 1

   * - Type
     - M1
     - M2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5, V6
   * - end-of-line keep-out
     - 0
     - 1,050
     - 98
     -
     - 162
     -
     - 3
     -
   * - end of line
     - 0
     - 179
     - 22
     -
     - 39
     -
     - 1
     -
   * - metal spacing
     - 69
     - 68
     - 423
     -
     - 87
     -
     - 29
     -
   * - recheck
     - 24
     - 528
     - 374
     -
     - 43
     -
     - 0
     -
   * - short
     - 0
     - 84
     - 60
     - 1
     - 39
     - 0
     - 0
     -
   * - cut spacing
     -
     -
     -
     - 100
     -
     - 72
     -
     - 8

Half of them are M2 end-of-line faults, the pin-access pattern that the
first pass showed too (6,846 end-of-line keep-out faults on M2). The router
wrote no report of where they lie, since it reports every fifth pass by
default and was stopped in the third. No cause could therefore be placed on
the dense bank channels, the spare groups' tie nets or any other structure,
and no change was made before routing on this reading alone. From release
1.2 the flow writes the router's fault report after every pass
(``DETAILED_ROUTE_ARGS`` in ``flow/config.mk``), so that the next reading
can place them.
