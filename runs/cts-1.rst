cts-1: clock tree trials and a first global route
=================================================

Trial runs of ``make cts`` and of ORFS's global route stage on the working
tree between commits 293ce4e and the one that committed
``flow/frs/clock_repair.tcl``, in the developer build folder. They are trials,
not a reproduced run: the place stage they started from carried the RTL and
flow of about commit 293ce4e, and the clock script was edited between trials.

The tree is built by ``clock_tree_synthesis`` from BUFx8 and BUFx12 LVT cells
with clock wires estimated on M5. ``flow/frs/clock.tcl`` takes the SRAM clock
pins off ``clk`` before the tree, because the tree builder would put the eleven
SRAMs on a macro tree of their own; ``flow/frs/clock_repair.tcl`` then hangs
each SRAM on a clock net of its own unit, sources the SDC again with
``clock_tree_built`` set, and repairs timing.

Where the SRAM clock hangs decided hold repair:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin on
     - Hold margin, delay cells
     - Hold repair
     - Result
   * - leaf net of the nearest ungated register
     - 20 ps, HB cells barred
     - 20,280 buffers, stopped at RSZ-0060
     - hold -89 ps on scan SI pins
   * - same, scan chains grouped by clock gate
     - 10 ps, HB cells barred
     - 19,281 buffers
     - hold met, at 19,000 extra cells
   * - one buffer above that leaf
     - 10 ps, HB cells free
     - stalled
     - hold -102 ps at the SRAM write data (50 ps hold, SRAM clock late)
   * - clock net that feeds the unit's nearest clock gate
     - 10 ps, HB cells free
     - 1,819 buffers
     - hold met (+9.8 ps)

With the last choice, after the tree and repair with placement parasitics at
both corners: register clock arrival at the slow corner has its 5th to 95th
percentile at 436 to 534 ps (median 489 ps), setup WNS -106 ps and TNS -280 ps,
hold +9.8 ps, 94,563 cells, utilization 54.9%, SLVT 3.3%. ORFS's global route
stage then gave overflow 0 on every layer (usage M2 27.5%, M3 31.5%, M4 20.9%,
M5 11.7%, M6 28.0%, M7 0.4%; 1,061,669 um of wire) and, after its repair,
setup WNS -63.7 ps with hold met.

The remaining setup misses are clock-gate enables driven straight from input
ports. A gate's clock pin arrives 150 to 250 ps ahead of the registers' mean,
from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Fix to make
   * - -106 ps
     - ``desc_valid``
     - ``u_ingress.u_input_gate`` ENA
     - enable the input register's gate from a register, not from the port
   * - -86 ps
     - ``desc_valid``
     - ``u_ingress.u_skid_gate`` ENA
     - the same
   * - -86 ps
     - ``pt_in[576]``
     - ``u_passthrough.u_west_gate`` ENA
     - smaller gates beside their registers, or a multiplexer enable on the west stage

Not run: detailed routing to completion, DRC, signoff timing with extracted
parasitics, power and IR drop.
