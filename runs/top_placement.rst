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

The worst reset recovery endpoints now have 0.51 ns (sample input) and 0.61 ns (FFT). Clock
tree synthesis, global routing and hold repair were not run at the top.
