Top placement
=============

The top was placed with the four partitions as blocks, from the partition's views written at its
floorplan (`make abstract ABSTRACT_STAGE=floorplan`), since the partition does not place. Those
views carry no clock tree, so the figures below are estimates for the top's own logic.

First placement
---------------

The first run reached -0.81 ns WNS and -9.32 ns TNS. Every failing endpoint was a reset
recovery check into the result merge: the core reset leaves its synchronizer at the southwest
corner and its buffer tree reached the merge's registers 2.4 mm away, on the east edge.

Fix
---

The merge now samples the core reset in two registers of its own and drives its reset tree from
them, as a partition does at its boundary (the specification's clocking and reset section). The
two sampling registers carry the reset and have no reset themselves. The release reaches the merge
two cycles after the rest of the top logic, while the partitions release two cycles later still,
so no result can reach the merge before it is out of reset.

Second placement
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - WNS (ns)
     - -0.81
     - +0.28
   * - TNS (ns)
     - -9.32
     - 0.00
   * - Worst endpoint
     - result merge reset pins
     - FFT twiddle multiplier (``u_fft.twiddle1``)
   * - Utilization of the top region
     - 96% of the rows
     - 77.6%

The floorplan check passes with no misses::

    utilization 77.6% (873755 um2 of cells over 1125391 um2)
    scan chain scan_out[16]: 2176 flip-flops from scan_in[16]
    ...
    0 misses

The worst reset recovery endpoints now have 0.51 ns (sample input) and 0.61 ns (FFT).

Third placement, clock tree and global route
--------------------------------------------

The merge's strip east of the partitions then ran 166 sites short at detailed placement
(DPL-0036), so the merge's queues went from four words a partition to two. With four threads,
as CI runs it, the next placement read -0.20 ns on the FFT's second twiddle multiplier, at 79.8%
of the top region.

The first clock tree (leaves of eight, skew bound 0.5 ns) gave insertion delays of 2.27 to
2.75 ns and reported that the clock reaches the FFT's gates 2.0 ns before the last register.
After setup and hold repair the worst setup slack was -2.91 ns, again in the twiddle
multiplier, whose launch and capture registers sit behind different gates, and hold was
-1.27 ns. Global routing then left 13% of the die over capacity, up to 638% in the top logic
region between the corner-turn SRAMs, and setup fell to -5.51 ns with the detours::

    Metal2          122314         93410           76.37%             0 / 12 / 30800
    TopMetal1        35956         31856           88.60%             0 /  3 / 14803
    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to
    638% near (648.0, 1569.6) um.

A second global route from the same tree with half the layer adjustments (0.3 on Metal2, 0.2
on Metal3, 0.1 above) left the same share over capacity (13.3%, up to 580%), so the overflow
comes from the density of the cells, not from the router's settings.

The top region holds its cells at 79.8% against the plan's 62%, and its SRAMs take most of its
height, and 8,376 of its 31,021 cells are registers (4,032 in the FFT's register delay lines), so the next
steps are fewer or smaller cells in the top region, the SRAM channels kept free of logic, and a
clock tree that balances the FFT's gated registers against their gates. Detailed
routing was not started.
