Runs
====

Each row is one run of the flow or of signoff that decided something. Times are
at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5% OCV,
ideal clocks and placement parasitics before the clock tree, and signoff's
extracted timing from route-1 on. Area is the
standard-cell area without macros, taps and fill. The records beside this page
give the tool lines, the diagnosis and the change that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-1``
     - 29c8304
     - synthesis, 8 and 6 flow banks
     -
     -
     -
     -
     -
     - 14,405 and 12,085
   * - ``place-1``
     - 29c8304
     - global and detailed placement, trial global route
     - -243
     - -409,681
     - -0.1
     - 0 on every layer
     - not run
     - 13,790 (scan netlist)
   * - ``place-2``
     - 5f90e42
     - global and detailed placement, trial global route
     - +7.5
     - 0
     - -0.9
     - 0 on every layer
     - not run
     - 14,271 (placed, scan flops)
   * - ``cts-1``
     - trial, about 293ce4e
     - clock tree, timing repair, global route
     - -63.7 (after global route)
     - -280 (after the tree)
     - +9.8
     - 0 on every layer
     - not run
     - not recorded
   * - ``route-1``
     - dc789d7 (RTL 21d332e)
     - GDS and signoff in both modes at SS, TT and FF, extracted parasitics
     - +1.2 (signoff, SS)
     - 0
     - -3.1 (signoff, FF)
     - 0 on every layer
     - 0 (router and DRC deck)
     - 15,459 (placed cells)
   * - ``route-2``
     - 93e4207 (RTL 21d332e), ``make signoff`` from a clean checkout
     - GDS and signoff in both modes at SS, TT and FF, extracted parasitics
     - +10.4 (signoff, SS)
     - 0
     - +4.8 (signoff, FF)
     - 0 on every layer
     - 0 (router and DRC deck)
     - 15,420 (placed cells)
   * - ``cts-2``
     - trial on route-2's placement, not routed
     - clock tree and repair, two variants of clock-gate balancing
     - +0.4 (placement parasitics, variant G)
     - 0
     - +9.9
     - not run
     - not run
     - not recorded
   * - ``cts-3``
     - trials on this flow's placement (8cd2a29), not routed
     - clock tree and repair, four versions of branch balance
     - +0.4 (placement parasitics, trial E1)
     - 0
     - +9.7
     - not run
     - not run
     - not recorded
   * - ``route-3``
     - 3cbfd97, ``make signoff`` from a clean checkout, ECO stage from 6edfa2f
     - stopped in detailed route (second pass); global route with repair
     - -3.5 (global route, functional; ``scan_en`` -1.6)
     - not recorded
     - +7.7 (clock tree)
     - 0 on every layer
     - not run
     - not recorded
   * - ``route-4``
     - 3a22857, ``make signoff`` from a clean checkout
     - signoff, ``SIGNOFF FAIL``: setup, port skew, slew, record
     - -5.2 (signoff, SS)
     - -77.0 (signoff, SS)
     - +3.2 (signoff, FF)
     - 0 on every layer
     - 0 (router and DRC deck)
     - 15,665 (placed cells)
   * - ``route-5``
     - 6fe66d3, ``make signoff`` from a clean checkout on route-4's routed stages
     - signoff, ``SIGNOFF FAIL``: port skew, slew, record
     - +7.0 (signoff, SS)
     - 0
     - +3.3 (signoff, FF)
     - 0 on every layer
     - 0 (router and DRC deck)
     - 15,665 (placed cells)
   * - ``cts-4``
     - trials on route-4's placement, not detailed-routed
     - clock tree and repair, then global route and repair for trial late-2
     - -1.1 (global route, ``scan_en`` free)
     - not recorded
     - +10.0 (global route repair)
     - 0 on every layer
     - not run
     - not recorded
   * - ``route-6``
     - cdd2828 (release 1.0), ``make signoff`` from a clean checkout on route-4's routed stages
     - signoff, ``SIGNOFF OPEN``: port skew and slew open; ``--release`` FAIL on both
     - +19.1 (signoff, SS)
     - 0
     - +5.5 (signoff, FF)
     - 0 on every layer
     - 0 (router and DRC deck)
     - 15,665 (placed cells)
   * - ``route-7``
     - d091d08, ``make signoff`` from a clean checkout; signoff again at 38b7145
     - signoff, ``SIGNOFF PASS`` (29 passed) at 38b7145; clock skew 61.3 ps
     - +20.5 (signoff, SS)
     - 0
     - +5.9 (signoff, FF)
     - 0 on every layer
     - 0 (router and DRC deck)
     - 15,655 (placed cells)
   * - ``route-8``
     - 63d6d8f, ``make signoff`` from a clean clone at the default thread counts
     - detailed route, stopped in its second pass (27,871 violations left); no verdict
     - -
     - -
     - -
     - 0 on every layer
     - not run
     - -
   * - ``route-9``
     - 821cad9, ``make signoff`` from a clean clone at the default thread counts (14 for detailed routing)
     - ECO; stopped in the final stage
     - +20.5 (ECO's timing, SS)
     - -
     - +5.3 (ECO's timing)
     - 0 on every layer
     - not run
     - -
   * - ``release-1.1``
     - 5b631b4, route-9's build of 821cad9 gone on from its final stage, with the renewed record
     - ``make signoff`` and ``--release``: SIGNOFF PASS
     - +20.5
     - 0
     - +5.9 (FF)
     - 0 on every layer
     - 0 (signoff)
     - 15,655
   * - ``route-10``
     - 3335990, spare cells and global-route layer settings, from release 1.1's floorplan
     - detailed route, 2 of 5 passes (3,563 violations), stopped
     - -2.1 (global route, ``scan_en`` held)
     - -4.0
     - +8.6
     - 0 on every layer
     - not run
     - -
   * - ``release-1.2``
     - b45b80d, ``make signoff RELEASE=1`` from a clean clone at the default thread counts, part 1 of a build carried across sessions
     - final database; lost with its machine, and its tie nets' names would have failed equiv
     - +20.9 (ECO's timing, SS)
     - -
     - +5.0 (ECO's timing)
     - 0 on every layer
     - 0 (router)
     - -
   * - ``release-1.2``, part 2
     - 8247508 (tag ``frs-1.2``), rebuilt from placement on in a clean clone; ``make final``, then ``make signoff RELEASE=1``
     - SIGNOFF PASS with ``--release``, every project check passing; final database equal to part 1's digest
     - +23.8
     - 0
     - +6.1 (FF)
     - 0 on every layer
     - 0 (signoff)
     - 15,833
   * - ``release-1.3``
     - the closing-flow change mapped on release 1.2's final database (``make eco1-change``)
     - mapped (191 spares); routing of 389 nets at 2,994 faults after its first pass, not finished
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release-1.3``, new layout
     - 410ec1d, c142248's closing-flow rule and f1dc41e's reset gating; ``make final``, then ``make signoff RELEASE=1`` in the checkout's build folder
     - SIGNOFF FAIL with ``--release``, 29 passed, only ``clocks`` failing (one clock pin at 60.128 ps at TT against 60 ps); views read back, every project check passing
     - +18.9
     - 0
     - +5.3 (FF)
     - 0 on every layer
     - 0 (signoff)
     - 15,886
   * - ``release-1.3``, clock slew repair
     - 8b57e6d's ECO stage (one clock driver to SLVT at TT) and final stage in the same build folder; ``make signoff RELEASE=1`` at 8b57e6d, then at e6b1b37 without the pending row
     - SIGNOFF PASS with ``--release`` at e6b1b37 (30 passed), clock pin slew 57.541 ps at TT; views read back, every project check passing; tag ``frs-1.3``
     - +18.9
     - 0
     - +5.3 (FF)
     - 0 on every layer
     - 0 (signoff)
     - 15,886
