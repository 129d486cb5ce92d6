synth-1: first synthesis and the number of flow banks
======================================================

The first synthesis of the full RTL was run twice, with ``FLOW_BANKS`` at 8 and
at 6, at the slow corner before the scan flops were swapped in.

.. list-table::
   :header-rows: 1

   * - ``FLOW_BANKS``
     - Cells
     - Standard-cell area (um2)
     - Flops
   * - 8
     - 101,978
     - 14,405
     - 27,967
   * - 6
     - 85,446
     - 12,085
     - 23,388

One flow bank costs about 8,300 cells and 1,280 um2. The plan's register count
(about 24,000) was close, but its instance count was not: every ASAP7 flop has
only a QN output, so about 16,500 inverters come with the 23,388 flops, and the
queue read multiplexers and the key compares add about 19,000 NAND2 and OA211
cells. With taps, end caps and repair buffers the placed design at 6 banks
holds about 96,000 instances. Six banks is the setting in the accepted range
(6 to 10) that comes nearest the planned 50,000 instances, so ``FLOW_BANKS`` is 6
in the RTL, the bench and the flow. At 8 banks the placed design would pass the
ceiling of 100,000 cells in the specification's limits.

The outline follows from the 6-bank count at 52% utilization:
(13,790 um2 of cells in the scan netlist + 19,911 um2 of SRAM) / 0.52 gives a
core of 64,811 um2, and a die of 313.902 by 210.06 um at 3:2.
