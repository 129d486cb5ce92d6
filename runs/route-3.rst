route-3: branch balance, long wires and scan_en at the functional period
=========================================================================

One ``make signoff THREADS=8`` from a clean checkout of commit 3cbfd97 in an
empty build folder with an empty ``HOME``, routing on the default 8 threads.
It carries the clock-tree changes of the cts-3 trials (trial E1), long wires cut
at 100 um after the tree, and ``scan_en`` timed at the functional period
without the flow's multicycle path. While detailed routing ran, the checkout
was brought to commit 6edfa2f, whose only change is ``flow/frs/eco.tcl``; the
ECO stage and every stage after it read that file, and no earlier stage's
inputs changed. The run was stopped in detailed routing, which on 8 threads
did not fit in the time left; it has no routed database and no signoff
verdict. route-2's first pass on 12 threads had 37,899 violations, so this
route was not harder, only slower.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min 24 s
     - 31,914 um2 with the SRAMs
   * - floorplan, placement
     - 17 min
     -
   * - clock tree and repair
     - 18 min 30 s
     - setup -29.6 ps, hold +7.7 ps, 2,656 hold buffers, 1,244 long-wire
       buffers
   * - global route and repair
     - 32 min 56 s
     - overflow 0 on every layer, 480 hold buffers; after them, functional setup
       -3.5 ps and ``scan_en`` setup -1.6 ps (global-route parasitics)
   * - detailed route, 8 threads
     - stopped after 2 h 40 min
     - first pass 1 h 37 min with 24,894 violations, peak 38.8 GB; the second
       pass had reached 30% (28,133 violations, 40.05 GB) after 37 min and
       gained no more in the next 25 min

scan_en at the functional period
--------------------------------

With the multicycle path removed, the clock stage's repair met 12,620
endpoints with setup violations, nearly all of them ``SE`` pins::

    [INFO RSZ-0094] Found 12620 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -29.6
    tns max -3589.2

The worst path after it, at SS with placement parasitics::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring_node.req_data[14]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ring_clk)
                          200.0  666.8 v input external delay
         1   52.6  149.5   76.0  742.8 v scan_en (in)
         4   24.4   25.3   45.3  788.1 v input808/Y (BUFx16f_ASAP7_75t_SL)
        16   20.2   46.5   62.0  850.1 v place14365/Y (BUFx4f_ASAP7_75t_SL)
        71   95.4   79.0   36.6  886.7 v place14347/Y (BUFx12f_ASAP7_75t_SL)
        12   16.7   23.1   48.2  934.9 v place14346/Y (BUFx16f_ASAP7_75t_SL)
        31   38.0   41.2   42.7  977.5 v place14345/Y (BUFx10_ASAP7_75t_SL)
                    42.3    4.0  981.5 v u_ring_node.req_data[14]$_DFFE_PP_/SE
                         1000.0 1000.0   max_delay
                          -48.2  951.8   library setup time
                                 -29.6   slack (VIOLATED)

The input delay of ``scan_en`` counts from the registers' mean clock arrival
(466.8 ps), so it stands at 666.8 ps. Into a clock gate, whose clock arrives
about 270 ps before that mean, the tree has 417 ps (``u_passthrough.u_east_gate``
required at 1,083.8 ps), against about 720 ps into a register; into the ring node's scan flops it falls under the one-cycle bound
between ``clk`` and ``ring_clk`` that ``constraints/async.tcl`` sets for the
synchronized handshake, which leaves 285 ps after setup for five SLVT buffer
levels. The clock stage's repair spent its passes on these endpoints and left
functional paths behind them: ``u_merge.count[0]`` stood at -22.1 ps. Global
route's repair ended at -1.3 ps on five ring node ``SE`` endpoints. Timed on its
database after the hold buffers, with global-route parasitics, the ring node's
``SE`` pins were at -1.6 ps and the worst functional path at -3.5 ps
(``u_merge.out_word[3][1]``), with five functional endpoints below zero.

signoff holds ``scan_en`` constant in both modes, so none of these paths is a
sign-off path. The ECO stage now repairs setup with ``scan_en`` held at 0, as
signoff times the functional mode. On this run's clock-tree database with
placement parasitics that took functional setup from -22.1 to +1.0 ps with 45
SLVT cells, where the same loop with ``scan_en`` free stayed on the ``SE``
endpoints, which are SLVT already.

The ring node's ``SE`` pins would be timed against ``ring_clk`` with an input
delay of their own, and the ``clk`` launch into them cut with a written
reason; that has not been run.

Global route database
---------------------

Timed at SS with global-route parasitics after the hold buffers, with the
derates removed, as ``make targets`` times the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3, global route
     - Limit
   * - clock skew of ``clk``
     - 94.6 ps (432.2 to 526.8 ps, 5th to 95th percentile 438.8 to 498.7 ps)
     - 80 ps
   * - earliest, latest register
     - ``u_merge.map_wdata[23]``, ``g_flow_bank[0].u_bank.u_issue.q[75]``
     -
   * - worst clock pin slew at SS
     - 61.3 ps (``u_ingress.input_data[20]``); the limit applies at TT
     - 60 ps at TT
   * - slew at route-2's two misses (``_118526_/A``, ``_118529_/A``)
     - 80.3 and 80.5 ps
     - 320 ps
   * - slew over 320 ps
     - 795 ``SE`` pins, up to 437.3 ps
     - none

The spread grew from the clock stage's balance (62.7 ps on the cts-3
placement) to 94.6 ps, with the flow bank 0 issue branch latest; the balance
is judged on placement parasitics, and this run's own clock-stage figure was
not measured. The slew misses are new and all on ``scan_en``: global route's
setup repair removed 41 buffers from its tree, and one BUFx5 that drove 42
``SE`` pins (135.6 ps) after the clock stage drove 89 (437.3 ps) after it.
Setup repair of ``scan_en`` at the functional period thus undoes its tree.

Global route was then run again on this run's clock-tree database with
``SKIP_BUFFER_REMOVAL = 1`` (trial, 6 threads, not routed further) and timed
the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - without buffer removal
   * - slew over 320 ps at SS
     - 795 ``SE`` pins, up to 437.3 ps
     - none
   * - functional setup (``scan_en`` held at 0)
     - -3.5 ps
     - -1.1 ps
   * - ``scan_en`` setup
     - -1.6 ps (ring node)
     - -6.0 ps (flow bank 1 queue ``SE``), -1.0 ps at the ring node
   * - skew, worst clock pin slew at SS
     - 94.6 ps, 61.3 ps
     - 94.6 ps, 61.3 ps

The route stage now runs with ``SKIP_BUFFER_REMOVAL = 1``. The ring node's
own ``scan_en`` constraint has not been tried.
