route-4: the release run
========================

One ``make signoff THREADS=8`` from a clean checkout of commit 3a22857 in an
empty build folder with an empty ``HOME``, routing on the default 8 threads,
started at 18:42. The flow is route-3's with the route stage's buffer removal
turned off (``SKIP_BUFFER_REMOVAL = 1`` for global route's repair) and
route-3's pending rows for clock pin slew and slew removed, since their fixes
are in the flow.

Detailed routing on 8 threads took 5 h 18 min and ended with no violation,
and the routed database was saved at 01:39, 6 h 57 min after the start. The
ECO stage ended with setup +1.8 ps and hold +3.0 ps on its own extraction.
Setup at +1.8 ps is 8.6 ps less than route-2's +10.4 ps, because the ECO
stops its SLVT swaps once setup is positive. The final stage wrote the GDS at
01:54. On the final database with extracted parasitics, ``make targets``
(run beside the run's own views) gave::

    PASS  SLVT share 4.2% of 96543 cells, 2.9% of their area (at most 32%)
    FAIL  clock skew of clk at SS 96.7 ps, the spread of arrivals at 23404 registers (at most 80)
          insertion delay of clk at SS 391.6 to 488.3 ps, mean 426.9
          earliest u_merge.out_word[3][63]$_DFFE_PP_/CLK, latest g_flow_bank[0].u_bank.u_issue.q[75]$_DFF_P_/CLK
          5th to 95th percentile 403.9 to 466.2 ps, 62.3 ps apart

The session stopped the run while signoff was under way, with its views
written. ``make signoff`` in the same checkout, started again the next day,
went on from the sign-off run itself, since every stage and view was up to
date by content, and ended::

    SIGNOFF FAIL frs (not signed off): 26 passed; failed: slack, clocks, electrical, record;
      not applicable: frozen, antenna, levels, faults
    fail setup/func/SS: -0.005209 ns (at least 0), dec_ready to u_merge.out_word[1][61]$_DFFE_PP_/D;
      23 of 49169 endpoints miss, by 0.07696 ns in all
    fail port_skew/func/SS/clk: 0.054046 ns (at most 0.05), g_flow_bank[0].u_bank.u_read.q[46]$_DFF_P_/CLK
      at 0.4738, mean 0.4198; 2 of 1776 port registers over
    fail slew/func/SS: 42 pins over; worst _105787_/A 0.3345 ns (at most 0.32)
    fail slew/func/FF: 50 pins over; worst _105787_/A 0.3611 ns (at most 0.32)
    fail power_mw: 54.979, recorded as 53.714 (within 1.07)

Each miss has its own cause:

* Setup. The ECO's own timer read +1.8 ps and signoff -5.2 ps on the
  ``dec_ready`` paths into the merge. The ECO repaired only to zero, so it left
  nothing for the difference. route-5 repairs to +10 ps.
* Port skew. The registers of flow bank 0's read branch are among the six late
  gate branches of the skew analysis below, and two of them are port
  registers, 54.0 ps after the mean against 50 ps.
* Slew. Six nets from placement repair buffers (a BUFx10 with 104 AND2 loads
  of flow bank 2's SRAM write data, and five like it with 53 to 122 loads)
  reach 334.5 ps at SS and 361.1 ps at FF at their far pins. The driver's own
  output slew is 96 ps, so the wire makes the rest. Global route had estimated
  every pin under 320 ps.
* Record. Power rose 2.4% against route-2's record (54.98 mW against 53.71 mW),
  with 2,656 hold buffers and 1,244 long-wire buffers more than route-2 had.

Drop on the power-virus run was 1.06% (7.4 mV) against 2.4%. Hold was +3.2 ps
at FF and +8.4 ps at SS, and DRC and LVS were clean. The project's own checks
gave the skew of 96.7 ps above, SLVT 4.2%, and passed every other item.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     -
   * - floorplan, placement
     - 18 min
     -
   * - clock tree and repair
     - 18 min
     - 40, 25 and 16 gate branches and then 369 and 16 leaf branches given
       BUFx4 delay steps, 1,244 long-wire buffers, 2,656 hold buffers;
       setup -29.6 ps (``scan_en``), hold +7.7 ps
   * - global route and repair
     - 40 min (repair 18 min 46 s)
     - overflow 0 on every layer (M2 28.8%, M3 32.2%, M4 22.4%, M5 10.5%,
       M6 24.7%, M7 0.1%), 1,055,324 um of wire, 50 setup buffers, 480 hold
       buffers; setup -4.2 ps with ``scan_en`` free
   * - detailed route, 8 threads
     - 5 h 18 min (20,079 s), 40 h 52 min of CPU
     - 0 violations after 8 passes (37,668, 5,251, 3,654, 120, 4, 1, 1, 0);
       first pass 1 h 33 min, second 1 h 46 min, third 1 h 12 min, the rest
       47 min; peak 42.4 GB in the second pass
   * - ECO
     - about 4 min
     - extracted, functional: setup -18.5 ps and hold -3.7 ps before; setup
       +1.8 ps after 66 cells to SLVT, hold +3.0 ps after 16 cells one
       threshold up (8,412 SLVT cells in all)

Every stage up to global route gave the same figures as route-3's, whose
inputs differed only in the route stage's setting, so the flow repeats exactly
at a fixed thread count.

Clock skew
----------

The branches were read with ``make clock-arrivals`` (``flow/frs/clock_arrivals.tcl``
and ``flow/clock_branches.py``) on the clock-tree database with placement
parasitics and on the global-route database with global-route parasitics, at
SS without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - clock tree, placement parasitics
     - global route
   * - spread over 23,404 registers
     - 68.6 ps (423.0 to 491.6 ps)
     - 94.6 ps (432.2 to 526.8 ps)
   * - 5th to 95th percentile
     - 45.6 ps
     - 59.9 ps
   * - latest gate branches against the mean
     - +44.8 ``g_flow_bank[0].u_bank.u_read``, +44.6 ``u_dispatch.g_flow[0]``,
       +43.8 ``g_flow_bank[0].u_bank.u_issue``, +39.0 to +37.7 three
       ``g_dedup_bank[1]`` queue entries
     - +60.7 ``g_flow_bank[0].u_bank.u_issue``, +57.4, +57.0, +56.0, +54.9
       and +53.4 for the same five
   * - earliest gate branches
     - -18.5 ``g_dedup_bank[2].u_bank.u_compare``
     - -21.7 for the same gate; leaves down to -27.2

The early side is held by the balance within about 20 ps of the mean. The
spread is made by six late gate branches, flow bank 0's issue and read, the
dispatch gate of flow bank 0, and three dedup bank 1 queue entries, which are
late by about 45 ps already at the clock stage and by about 60 ps after global
route. The balance only delays early branches, so it cannot reach them. Their
clock path on the global-route database shows the cause: the tree builder's
own latency balancing (``CTS-0033 Balancing latency for clock clk``, 38 delay
buffers) put four of its BUFx8 delay buffers on the feed of flow bank 0's
issue gate, which reaches the gate's clock pin at 380 ps, and the gated branch
below it adds another 127 ps::

    1186.9 ^ delaybuf_25_clk/A (BUFx8_ASAP7_75t_L)
    1229.3 ^ delaybuf_25_clk/Y (BUFx8_ASAP7_75t_L)
    1271.2 ^ delaybuf_23_clk/Y (BUFx8_ASAP7_75t_L)
    1314.9 ^ delaybuf_24_clk/Y (BUFx8_ASAP7_75t_L)
    1350.8 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)
    1379.3 ^ delaybuf_21_clk/Y (BUFx8_ASAP7_75t_L)
    1380.2 ^ g_flow_bank[0].u_bank.u_issue.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    1451.8 ^ clkbuf_0_g_flow_bank[0].u_bank.u_issue.gated_clk/Y (BUFx8_ASAP7_75t_L)
    1504.3 ^ clkbuf_4_4_0_g_flow_bank[0].u_bank.u_issue.gated_clk/Y (BUFx12_ASAP7_75t_L)
    1507.4 ^ g_flow_bank[0].u_bank.u_issue.q[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder balances each gate's feed against its own estimate of the
gated branch, which is made before the project's balance adds its delay steps
and moves its leaves, so these feeds come out too long. Removing the tree
builder's delay buffers from the feeds of late gates, or building the tree
without its latency balancing and leaving all balance to the project's step,
is the next change to try; neither has been run. The three attempts so far
(gate branches balanced, then leaves balanced, and a north-spine region for
the hash and ingress registers in the cts-3 trials) all left the spread over
80 ps.

Memory
------

The second pass of detailed routing reached 42.4 GB on 8 threads, about 5 GB
under the machine's 47.2 GB, with no swap. route-3 had held 40.05 GB at the
same point before it was stopped. No other job that needs memory was run
beside it; the analyses above ran before detailed routing started.

What was not run
----------------

The view read-back was not part of ``make signoff`` at commit 3a22857, and the
views of this run were not read back. route-5 reads back its own views.
