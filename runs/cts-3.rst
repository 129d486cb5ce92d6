cts-3: branch balance, branch-net registers and long wires (trials)
=====================================================================

Clock-tree trials for route-3, each the flow's clock stage run on a placed
database of this flow with one version of ``flow/frs/clock_repair.tcl``. The
placed database came from commit 8cd2a29 (the SDC then still had the
``scan_en`` multicycle path; the clock stage read the new SDC). None of the
trials was routed. Spread is the maximum minus the minimum clock arrival over
the 23,404 registers of ``clk`` at SS with placement parasitics and the SDC's
derates removed, measured with the same commands as ``make targets``.

Causes found
------------

* ``u_hash.stage2[14]`` hung on a branch net of the tree. The check after the
  tree found three such nets, each with one register on a net that also
  drives leaf buffers::

    [INFO FLW-0956] 1 registers of clknet_2_3__leaf_u_hash.stage2_clk behind their own buffer
    [INFO FLW-0956] 1 registers of clknet_2_0__leaf_u_hash.stage1_clk behind their own buffer
    [INFO FLW-0956] 1 registers of clknet_2_3__leaf_g_flow_bank\[2\].u_bank.u_port.u_forward_hold.gated_clk behind their own buffer

  A first version of the check counted the tree builder's dummy loads
  (``clkload*``) as tree buffers and split 469 nets; they are left out now.
* The two slew misses of route-2 are the QN outputs of west pass-through
  registers (``u_passthrough.west_data[538]`` and ``[535]``). Each drives the
  next register's scan input and, through a BUFx3 placed beside it, an INVx2
  125 um east at x = 128 um. Placement estimated 158 ps at that inverter's
  input; route-2 extracted 329.5 ps. Repair allows wires up to 173 um
  (``RSZ-0065``), so it saw no long wire. With ``-max_wire_length 100`` the
  clock stage inserted 1,239 buffers in 1,272 nets and the estimate at both
  inverters fell to 52 ps.
* The ingress and hash registers span the spine's height: stage 2 from y = 54
  to 198 um, between the descriptor pins in the north and the dedup banks in
  the south that its fan-out reaches.
* The tree builder left gated branches between 15 ps early and 46 ps late
  against the mean, and ungated leaves early too: the pass-through west
  column arrived at 397.5 ps against a mean of 458 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the clock stage
     - Spread (ps)
     - 5th to 95th percentile (ps)
     - Earliest, latest register
     - Hold buffers
   * - A
     - gates early by over 15 ps take BUFx4 steps; branch-net registers split;
       wires cut at 100 um
     - 83.7
     - 418.5 to 466.2
     - pass-through west column, dedup bank 1 forward-hold
     - 2,249
   * - C
     - as A, and a gate late by over 15 ps takes its clock one level nearer the
       root; leaves early by over 15 ps take a BUFx4 step
     - 96.9
     - 422.0 to 462.6
     - flow bank 4 queue, dedup bank 1 forward-hold (515.4)
     - 2,530
   * - E1
     - as A, and leaves early by over 15 ps take a BUFx4 step (nothing moves
       up)
     - 62.7
     - 422.6 to 466.2
     - flow bank 4 queue, dedup bank 1 forward-hold (481.2)
     - 2,506
   * - E2
     - as E1, on a placement with the ingress and hash registers held in a
       region at the north of the spine
     - 96.8
     - 416.5 to 459.9
     - merge copy-map leaf, ingress (495.2)
     - 2,948

Setup after the stage's repair was +0.4 ps in A and E1, +1.0 ps in C and
+0.5 ps in E2; hold was +9.7, +9.7, +9.2 and +6.3 ps.

In C the late gates taken one level up came out later, not earlier: the
dedup bank 1 forward-hold branch went from 481.2 to 515.4 ps. A version that
also moved late leaves up changed 640, then 1,701, then 1,571 of 2,722 leaves
in its three rounds while the mean rose from 455.6 to 477.3 and 498.2 ps, since
the moved leaves loaded the nets above them. It was stopped. E1 moves nothing
up and is the flow of route-3.

The region of E2 held the 1,473 ingress and hash registers in the spine above
y = 183 um, 63.8 um wide. Stage 2 then spanned y = 183 to 200 um. Its first
version, one box over the band, failed the placement check because cut rows
beside the flow banks start off the core's site grid::

    [WARNING DPL-0008] Region placement check failed (50).
    [ERROR DPL-0033] detailed placement checks failed.

With one box a row, each on its row's own sites, placement passed. The
registers there arrived later, up to 495.2 ps in the ingress, and hold needed
442 more buffers, so the region was not taken into the flow. The late tail of
E1 is a single clock gate's branch (dedup bank 1 forward-hold, 481.2 ps),
which no trial moved.
