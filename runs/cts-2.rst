cts-2: clock-gate branches against the register mean (trial)
============================================================

Clock-tree trials on route-2's placed database (``build/frs/place`` of the
clean-checkout run of commit 93e4207), each the flow's clock stage run with one
change to ``flow/frs/clock_repair.tcl``; neither was routed, and the flow on
the main line is unchanged by them. They look for the cause of route-2's
115.5 ps of clock skew against 80 ps.

In route-2's flow only the two pass-through clock gates are compared with the
registers' mean arrival after the tree is built, and a gate whose registers
arrive more than 15 ps early drives its branch through up to three HB4xp67
delay cells. Both trials apply that loop to every clock gate that has
registers behind it; trial G uses a BUFx4 as the delay cell, trial H keeps the
HB4xp67.

Each database was timed at SS with placement parasitics and the SDC's derates
removed, over the 23,404 registers of ``clk`` (SRAMs and clock gates aside), as
``make targets`` times a routed database:

.. list-table::
   :header-rows: 1

   * - Tree
     - Spread (ps)
     - 5th to 95th percentile (ps)
     - Earliest, latest register
     - Hold buffers
   * - route-2's tree
     - 123.0
     - 394.2 to 467.6 (73.4 apart)
     - flow bank 2 forward-hold, hash stage 2
     - 2,581
   * - G, BUFx4 steps at every gate
     - 106.0
     - 416.6 to 466.2 (49.6 apart)
     - hash stage 1, hash stage 2
     - 2,110
   * - H, HB4xp67 steps at every gate
     - 109.9
     - 417.9 to 471.4 (53.5 apart)
     - hash stage 1, flow bank 5 read
     - 2,267

Setup after the stage's repair was +0.4 ps and hold +9.9 ps in G with
placement parasitics. In G, 23 gates took one or two BUFx4 steps and all 23
branches ended within 15 ps of the mean (14.4 ps before to 9.8 ps after). In
H, 23 gates took one HB4xp67 step each, which drives the root of a branch, and
their branches ended 12.6 to 51.4 ps after the mean. In G the clock stage took 16 minutes
against 4.5, because the parasitics are estimated again after each insertion.

What is left in G is the hash pipeline: the earliest register is in stage 1
and the latest in stage 2, whose trees span the die's height (stage 2's
``clkbuf_2_3__f`` branch net drives seven leaf buffers over about 120 um and
gave route-2's one clock pin over 60 ps). The next run should take G's change
together with a fix of the hash stage trees; neither has been routed.

The change of trial G, against ``flow/frs/clock_repair.tcl`` of 93e4207:

.. code-block:: text

    foreach gate [instances_of ICG*] {
   -  if {[string first "u_passthrough." [$gate getName]] != 0} {
   +  set branch [branch_registers $gate]
   +  if {[llength $branch] == 0} {
        continue
      }
   -  set branch [branch_registers $gate]
      for {set step 0} {$step < 3 && $mean - [mean_arrival $branch] > 15.0} {incr step} {
   -    insert_buffer ... -buffer_cell HB4xp67_ASAP7_75t_L \
   +    insert_buffer ... -buffer_cell BUFx4_ASAP7_75t_L \
