place-1: first placement of the full design
===========================================

``make place`` on the RTL of commit 29c8304 with six flow banks, on the
floorplan of ``flow/frs/floorplan.tcl``: die 313.902 by 210.06 um, the flow banks
in two fields of three facing their channels, the dedup banks in two columns
of two facing their own channel in the south spine, and the pass-through
registers in columns at the west and east edges.

.. image:: place-1.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - placed instances
     - 95,914 (86,694 cells, 9,209 taps and end caps, 11 SRAMs)
   * - utilization (cells, taps and SRAMs over the core)
     - 53.2%
   * - SLVT share of cells
     - 3.3%
   * - register to register WNS
     - +46 ps
   * - whole design WNS and TNS
     - -243 ps and -409,681 ps
   * - hold WNS
     - -0.1 ps
   * - channel density (cells over free row area)
     - flow0 40.2%, flow1 39.0%, dedup 58.0%, spine 51.7%
   * - trial global route overflow (M2 to M7)
     - 0 on every layer; usage M2 23.5%, M3 26.2%, M4 18.9%, M5 8.5%, M6 28.7%,
       M7 0.2%

Worst paths
-----------

The register-to-register paths met timing. The failing endpoints were almost all
port paths.

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Cause
   * - -243 ps
     - ``desc_valid`` (450 ps budget)
     - ``u_regs.descriptors[31:24]``
     - port buffer, acceptance AND and the 32-bit incrementer's carry chain
   * - -187 ps
     - ``scan_en`` (200 ps in the flow)
     - SE of the 23,388 scan flops
     - a six-level buffer tree of about 570 ps
   * - -78 ps
     - ``dec_ready`` (400 ps budget)
     - ``u_merge.count``
     - the release decision, which waited for ``dec_ready``, and its fanout
   * - -65 ps
     - last flop of scan chain 4
     - ``scan_out[4]``
     - a long wire from the north end of the chain's strip

Changes that followed
---------------------

* The acceptance is counted a cycle late, so ``desc_valid`` no longer reaches the
  ``DESCRIPTORS`` carry chain.
* The output buffer has a third entry behind the decision register, and the
  release counts room without the decision that may leave in the same cycle, so
  ``dec_ready`` no longer reaches the release logic. Reorder room is counted as
  if a descriptor were accepted in the same cycle.
* The flow times ``scan_en`` over two functional cycles, since the test program
  changes it only at the shift rate and signoff holds it constant in each mode.
* Each scan chain climbs and returns within its strip, so it ends near its port.

Not run: the clock tree, routing, DRC and any signoff check on this database.
