route-8: release run of 63d6d8f, stopped in detailed routing
=============================================================

``route-8`` was meant as release 1.1's run: one ``make signoff`` from a clean
clone of 63d6d8f beside the locked limits, with an empty build folder and an
empty ``HOME``, at the default thread counts (8, and 8 for detailed routing),
on a 15-core machine with 47 GB and no swap. It started at 21:22 and was
stopped at 01:04, in the second pass of detailed routing, because at that
pass's pace the run could not end in time for the session's results to land.
It gives no verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 16 min
     -
   * - clock tree and repair
     - 20 min
     -
   * - global route and repair
     - 28 min
     - 276 slew violations, 160 buffers; 341 hold buffers, as in route-7
   * - detailed route
     - 2 h 37 min, stopped
     - first pass 1 h 27 min, 37,828 violations; second pass at 50% after 1 h 0 min, 27,871 left

Detailed routing is the run's length. Its first pass took 1 h 27 min on 8
threads (11 h 17 min of CPU, 37,828 violations, as in route-7), against
1 h 14 min for all five passes of route-7 on 14 threads. The router's own
peak was 39.0 GB in the first pass and 41.5 GB in the second, and the machine
had 42.7 GB in use at most, with 5.6 GB left.

The router's work is the same as route-7's, whose five passes took 15 h 15 min
of CPU in all. Here the first pass alone took 11 h 17 min and half of the
second about 8 h more, so this machine routes at about half the rate per core
of route-7's. At that rate detailed routing on 8 threads takes about 4 h and a
whole release run at the default thread counts about 6.5 h, more than a
session leaves for it. On a machine of this rate the release run does not fit
in a session at the default thread counts.

The ECO's timer
---------------

The ECO stage aimed at 18 ps because its timing had read 5 to 7 ps better than
signoff's on the same database (route-4 and route-5). Its session and
signoff's were read side by side:

* Extraction is the same. Both run OpenRCX with the kit's one rules file and
  model 0, and the rules hold no via resistance. signoff sets each cut
  layer's resistance from its own table of the kit's figures (V1 to V3
  17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3), and the flow's database
  already holds those figures from the platform's ``set_layer_rc``.
* Derates come from ``constraints/derates.tcl`` in both, and OpenSTA's clock
  reconvergence pessimism removal is on by default in both.
* The ECO loads the slow and fast corners in one session, signoff one corner a
  session. That difference was not measured on its own.
* The constraints differ. The ECO read the route stage's written SDC, whose
  port delays refer to the register that the clock stage found nearest the
  mean clock arrival (``g_flow_bank[4].u_bank.u_compare.q[38]``). signoff
  reads the committed SDC on the final layout, where ``at_mean_arrival``
  picks the register nearest that layout's mean. Every port path moves by the
  difference of the two registers' latencies.

63d6d8f makes the ECO read the committed SDC on the extracted layout, as
signoff does, with gated-clock and recovery checks on. On the clock stage's
database with placement parasitics the two sessions read -32.6 and -30.2 ps
of setup with ``scan_en`` free and -17.1 ps in function, and the new session
ran through its repair (150 cells to SLVT, setup +18.2 ps). The new session
has not yet run on a routed database, and the one-path comparison against
signoff's own report is left to the release run.
