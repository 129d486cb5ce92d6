release-1.0: route-6, the release run
=====================================

Release 1.0 of ``frs`` is commit cdd2828. Its run, ``route-6``, was one
``make signoff THREADS=8`` in a clean checkout of that commit, with
``signoff run signoff/frs.toml --release`` on the same build beside it.

The checkout's build folder was given route-4's saved stages up to detailed
route. Their input stamps are equal at cdd2828 and at route-4's commit 3a22857,
so the flow went on from the ECO stage. The ECO, final and view stages were
built in the checkout at commit 59a2373, whose stage inputs equal cdd2828's.
cdd2828 adds only the signoff record and the open list, and ``make signoff``
there found every stage and view up to date and ran the read-back, signoff,
the IR map and the project's own checks.

Verdict
-------

``make signoff`` (the pending list counts)::

    SIGNOFF OPEN frs (not signed off): 28 passed; open: clocks, electrical;
      not applicable: frozen, antenna, levels, faults

``signoff run --release`` (nothing may be open)::

    SIGNOFF FAIL frs (not signed off): 28 passed; failed: clocks, electrical;
      not applicable: frozen, antenna, levels, faults
    fail port_skew/func/SS/clk: 0.054437 ns (at most 0.05), g_flow_bank[0].u_bank.u_read.q[46]$_DFF_P_/CLK
      at 0.4738, mean 0.4194; 2 of 1776 port registers over
    fail slew/func/SS: 42 pins over; worst _105787_/A 0.3345 ns (at most 0.32), _105785_/A 0.3343 ns (at most 0.32)
    fail slew/func/FF: 50 pins over; worst _105787_/A 0.3611 ns (at most 0.32), _105785_/A 0.3609 ns (at most 0.32)

The project's own checks::

    PASS  SLVT share 4.5% of 96543 cells, 3.3% of their area (at most 32%)
    FAIL  clock skew of clk at SS 96.7 ps, the spread of arrivals at 23404 registers (at most 80)
          insertion delay of clk at SS 391.6 to 488.3 ps, mean 426.5
          earliest u_merge.out_word[3][63]$_DFFE_PP_/CLK, latest g_flow_bank[0].u_bank.u_issue.q[75]$_DFF_P_/CLK
          5th to 95th percentile 403.4 to 466.2 ps, 62.8 ps apart
    scan shift PASS: 16 of 16 chains intact
    reset X check PASS: 4 of 4 control outputs known after reset, 400 idle cycles
    views-read PASS

Every own check rejected its bad case. The three misses are the open list's
rows, with their causes in ``runs/route-4.rst`` and ``runs/cts-4.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-6 (release)
   * - setup at SS, func / shift (ps)
     - +10.4 / +772.7
     - +19.1 / +730.7
   * - hold at FF / SS (ps)
     - +4.8 / +9.5
     - +5.5 / +11.9
   * - port skew at SS (ps, at most 50)
     - met
     - 54.4
   * - clock pin slew at TT (ps, at most 60)
     - 144.59 on 1 pin
     - 53.8
   * - pins over 320 ps slew at SS
     - 2
     - 42
   * - clock skew at SS (ps, at most 80)
     - 115.5
     - 96.7
   * - power at TT, virus run (mW)
     - 53.7
     - 55.0 (21.3 of it the SRAMs' estimate)
   * - static IR drop (%, at most 2.4)
     - 0.93
     - 1.06 (7.4 mV)
   * - placed cells
     - 94,556
     - 96,543
   * - cell area (um2)
     - 15,420
     - 15,665
   * - utilization
     -
     - 55.3%
   * - wire length (um)
     - 875,295
     - 876,872
   * - SLVT share of cells
     - 3.8%
     - 4.5%
   * - DRC, LVS
     - clean
     - clean
   * - line and branch coverage
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 100%, 95%

The ECO took functional setup from -18.5 to +19.1 ps with 390 cells moved to
SLVT (8,733 SLVT cells in all) and hold from -3.7 to +5.0 ps with 58 cells
moved one threshold voltage up, in its own timing on its own extraction.
signoff read +19.1 ps of setup at SS and +5.5 ps of hold at FF.

Views
-----

``make views`` wrote every view of the integration notes, with the early
libraries, and ``make views-read`` passed: the abstract with the technology
LEF alone, the flat netlist at SS, TT and FF with no unconstrained endpoint,
and the SS model (late and early libraries) against the netlist within 1.5 ps
at every port group. The flat netlist's worst setup at SS is -1.5 ps with
``scan_en`` timed at the functional period (a scan flop's SE pin in dedup bank
2), and +19.1 ps with it held at 0.

Time
----

The ECO stage took 6 min, the final stage 10 min and the views 28 min. In
``make signoff`` the read-back took 5 min, signoff 56 min and the IR map and
own checks 8 min, with the release run beside it (61 min). The stages up to
detailed route are route-4's (7 h on 8 routing threads).

Closed in release 1.1
---------------------

The three open items of this release were closed in ``route-7`` and stayed
closed in release 1.1's run (``runs/release-1.1.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (route-6)
     - Closed by
     - Release 1.1
   * - port skew of ``clk`` at SS (at most 50 ps)
     - 54.4 ps, 2 of 1,776 port registers over
     - bd6c15c: the clock stage moves a late gate or leaf branch above the
       nearest delay buffer of the tree builder's latency balancing
       (``runs/cts-4.rst``)
     - 25.1 ps, 0 of 1,776 over
   * - slew at SS (at most 320 ps)
     - 42 pins over, worst 334.5 ps (50 pins at FF, worst 361.1 ps)
     - d091d08: global route's design repair aims 30% under the slew limit
       instead of 20% (``runs/route-7.rst``)
     - 0 pins over, worst 277.1 ps (276.0 ps at FF)
   * - clock skew of ``clk`` at SS (at most 80 ps)
     - 96.7 ps
     - bd6c15c, as for port skew
     - 61.3 ps
