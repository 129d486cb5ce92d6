place-2: placement after the port-path fixes
============================================

``make place`` from a clean clone of commit 5f90e42, run by the CI script
(``tests/ci.sh``) with 8 threads, then ``make timing STAGE=place``,
``make channels`` and ``make picture``. The RTL carries the fixes that place-1
called for and the release path change below. The whole CI script took about
20 minutes and passed all five of its steps.

.. image:: place-2.png

Cause and fix
-------------

An intermediate placement, with the output buffer and counter fixes in but
not the release change, had WNS -64 ps on one path family: a dedup bank's
result tag (clock to QN 134 ps, fanout 11), a compare against the reorder
buffer's head through the 32-slot arrival decode, the head release and the
copy-map index multiplexer, 20 levels in all. The release logic now compares
each arriving tag with the head directly, and the slot decode only feeds the
reorder buffer's registers. A path from ``u_regs.flow_timeout`` across the die
into each bank's age arithmetic, which had +14 ps, now starts from a local copy
of the static setting in each bank.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - place-1
     - place-2
   * - placed instances
     - 95,914
     - 95,534 (86,314 cells, 9,209 taps and end caps, 11 SRAMs)
   * - utilization at the floorplan (cells and SRAMs over the core)
     - 52.0%
     - 52.6%
   * - SLVT share of cells
     - 3.3%
     - 2.9%
   * - setup WNS, slow corner
     - -243 ps
     - +7.5 ps
   * - setup TNS
     - -409,681 ps
     - 0
   * - hold WNS, ideal clocks
     - -0.1 ps
     - -0.9 ps (TNS -4.0 ps), left to hold repair after the clock tree
   * - channel density (cells over free row area)
     - flow0 40.2%, flow1 39.0%, dedup 58.0%, spine 51.7%
     - flow0 40.5%, flow1 38.5%, dedup 58.0%, spine 50.8%
   * - trial global route overflow (M2 to M7)
     - 0
     - 0; usage M2 24.5%, M3 29.0%, M4 19.6%, M5 10.2%, M6 27.9%, M7 0.2%
   * - scan chains (floorplan check)
     - not stitched
     - 16 chains, 23,514 flops

Worst setup paths now start at ``desc_valid`` (450 ps budget) and end at the
reorder count (+7.5 ps) and the ingress tail pointer (+17 ps). The port buffer
of ``scan_out[14]`` drives its 50 fF load with a slew of 351 ps against a limit
of 320 ps; the flow's repair after the clock tree is expected to size it, and
it is not yet seen to.

Supply connections
------------------

The floorplan check was then given a supply item, which holds every supply pin
to a supply net of its kind. On the place-2 database it failed: about 5,700
cells that placement repair had added (``placeNNNNN``) had no VDD and VSS
connections. The place stage now ends with ``global_connect``
(``flow/frs/supplies.tcl``). A second clean-clone CI run on commit 293ce4e
passed all five steps in about 26 minutes, with 191,068 supply pins on two
nets, and ``make timing STAGE=place`` on its database gave the same figures as
above (setup WNS +7.5 ps, TNS 0, hold -0.9 ps).

Not run: the clock tree, routing, DRC and any signoff check on this database
other than the early run, which passed (lock, placement taps, sdc, constrained,
exceptions in both modes).
