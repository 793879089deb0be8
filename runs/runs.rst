Runs
====

Each row is a layout run from a netlist of the commit named in its record. Timing is at the
slow corner with placement parasitics, before any clock tree.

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

The records Partition area, Top placement and Bench closure stand beside this table.
