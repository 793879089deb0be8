Runs
====

Each row is a layout run. Timing is at the slow corner, with placement parasitics up to the
clock tree and global-route parasitics after it. The top is placed against the partition's
floorplan views, which carry no clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - first placement
     - detect_partition
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 357,685 um2 of cells, 61.7% (intermediate RTL, 24,814 cells)
   * - second placement
     - detect_partition
     - floorplan; placement stops (GPL-0301)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 804,158 um2 of cells with padding in 761,307 um2 of rows (105.6%)
   * - first floorplan
     - bullace_mrx
     - floorplan
     - not read
     - not read
     - not run
     - not run
     - not run
     - 1,221,404 um2 after synthesis, with SRAMs
   * - placement of 44ead37, area recovered in the RTL
     - detect_partition
     - placement
     - +0.48
     - 0.00
     - not run
     - not run
     - not run
     - 454,391 um2 of cells over 737,396 um2 (61.6%), 25,525 cells after synthesis
   * - first placement
     - bullace_mrx
     - placement
     - -0.81
     - -9.32
     - not run
     - not run
     - not run
     - 96% of the rows
   * - second placement
     - bullace_mrx
     - placement
     - +0.28
     - 0.00
     - not run
     - not run
     - not run
     - 873,755 um2 of cells over 1,125,391 um2 of the top region (77.6%)
   * - third placement, two-word merge queues, 4 threads
     - bullace_mrx
     - placement
     - -0.20
     - -0.56
     - not run
     - not run
     - not run
     - 898,184 um2 of cells over 1,125,391 um2 (79.8%)
   * - first clock tree
     - bullace_mrx
     - clock tree, setup and hold repair
     - -2.91
     - -34.61
     - -1.27
     - not run
     - not run
     - 96% of the die with the partitions
   * - first global route
     - bullace_mrx
     - global route
     - -5.51
     - -301.00
     - -0.24
     - 13% of the die over capacity, up to 638%
     - not run
     - as the clock tree
   * - one-CORDIC factor engine, 83bf73e
     - detect_partition
     - placement
     - +0.45
     - 0.00
     - not run
     - not run
     - not run
     - 546,013 um2 of cells over 737,396 um2 of free core (74.0%)
   * - clock tree and global route, 83bf73e
     - detect_partition
     - global route
     - -0.96
     - -39.40
     - -0.23
     - 29 gcell edges over, none above 100%
     - not run
     - 913,879 um2 with the SRAMs
   * - constraints read again with the tree, 59889b1
     - detect_partition
     - global route
     - +0.06
     - 0.00
     - +0.09
     - 54 gcell edges over, none above 100%
     - not run
     - as before
   * - port buffers, hold at slow and fast, d398618
     - detect_partition
     - detailed route, GDS, views; whole sign-off at ca8ff17
     - +0.63 (sign-off, all modes and corners)
     - 0.00
     - +0.05 (sign-off)
     - none left
     - 0 (router and sign-off DRC)
     - 560,878 um2 of cells (sign-off)

The records Partition area, Factor engine, Partition sign-off, Top placement and Bench closure stand beside this table.
