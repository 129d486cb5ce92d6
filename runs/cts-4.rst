cts-4: late branches behind the tree builder's delay buffers (trials)
=====================================================================

Clock-stage trials on route-4's placed database, each the flow's clock stage
with one version of ``flow/frs/clock_repair.tcl``, judged at SS with
placement parasitics after the tree and, for the version taken, with global
route parasitics after global route and its repair. Spread is the maximum
minus the minimum clock arrival over the 23,404 ``clk`` registers without
derates (``make clock-arrivals``). Neither trial was detailed-routed.

Cause
-----

route-4's spread (96.7 ps on its final database) came from six gate branches
that arrived late: flow bank 0's issue and read gates and dispatch flow 0, and
three queue entries of dedup bank 1. The tree builder's latency balancing
(``CTS-0033``, 38 ``delaybuf_*`` cells, each a BUFx8) had put delay buffers on
their feeds, since its own estimate of those branches, made before the
project's balance adds its steps and moves its leaves, called them early::

    delaybuf_21_clk BUFx8 in=clknet_leaf_0_clk loads=3 u_dispatch.g_flow[0] ICG,
        g_flow_bank[0].u_bank.u_read ICG, g_flow_bank[0].u_bank.u_issue ICG
    delaybuf_30_clk BUFx8 in=clknet_leaf_3_clk loads=3 g_dedup_bank[1] queue entries 9, 8, 0 ICGs

The project's balance only adds delay steps to early branches, so it could not
pull these in. Two of flow bank 0's read registers are port registers, and
signoff's port skew failed on them at 54.0 ps against 50 ps in route-4.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change before the balance steps
     - Spread after the tree (ps)
     - 5th to 95th percentile (ps)
     - Latest gate against the mean (ps)
   * - route-4
     - none
     - 68.6
     - 45.6
     - +44.8 (flow bank 0 read)
   * - late-1
     - each late branch's nearest delay buffer taken out, 4 rounds against
       the mean of each round
     - 93.6
     - 45.2
     - +65.1 (pass-through east)
   * - late-2
     - each late branch's pin moved above its nearest delay buffer, against
       the mean before the change, only where no register under that pin
       then arrives more than 20 ps early
     - 51.9
     - 33.2
     - +24.0 (flow bank 0 compare)

late-1 took out 35 of the 38 delay buffers (14, 8, 6 and 7 a round). Each
round lowered the mean, from 448.3 to 395.3 ps, so branches that had no delay
buffer above them became the late ones, the pass-through east column at
+65 ps and the hash stages at about +30 ps. late-2 keeps the reference fixed
and moves one pin at a time, so a delay buffer stays wherever it also serves
branches that are on time::

    [INFO FLW-0959] round 0: 30 late branches moved above a delay buffer, against a mean of 448.3 ps
    [INFO FLW-0959] round 1: 2 late branches moved above a delay buffer, against a mean of 448.3 ps
    [INFO FLW-0959] round 2: 0 late branches moved above a delay buffer, against a mean of 448.3 ps
    [INFO FLW-0958] round 0: 33 of 155 branches changed against a mean of 442.6 ps

After the change the three branches of ``delaybuf_21`` stood 11.7 to 13.0 ps
after the mean at the clock stage, against about 45 ps in route-4.

late-2 after global route
-------------------------

Global route and its repair ran on late-2's clock-stage database with the
route stage's settings (4 threads, 45 min):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - late-2
   * - spread at global route (ps)
     - 94.6
     - 58.6
   * - 5th to 95th percentile (ps)
     - 59.9
     - 40.1
   * - latest branch
     - flow bank 0 issue, +60 ps
     - dedup bank 0 issue, +31.1 ps
   * - setup after repair, ``scan_en`` free (ps)
     - -4.2
     - -1.1 (a clock gate's SE pin)
   * - setup before repair, after the tree (ps)
     - -29.6
     - -32.6
   * - hold buffers at global route
     - 480
     - 354
   * - overflow
     - 0 on every layer
     - 0 on every layer

Between global route and the final database route-4's spread rose by 2.1 ps.
late-2 is taken into the flow. It has not been detailed-routed, so its final
spread and its port skew are not known; the next clean-checkout run measures
them.
