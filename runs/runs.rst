Runs
====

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
     - Cell area (um2)
   * - first placement
     - detect_partition
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 357,685 (61.7% with SRAMs)
   * - first floorplan
     - bullace_mrx
     - floorplan
     - not read
     - not read
     - not run
     - not run
     - not run
     - 1,221,404 after synthesis, with SRAMs

The partition was placed from a netlist of an intermediate partition RTL (24,814 cells, 1,937
registers), before the factor store took the overlapping factor engine, so its size is below
the final design's. The top's synthesis gave 32,175 cells and met 6.666 ns by the synthesis
estimate; its placement has not been run. First synthesis of the units: FFT 19,526 cells,
factor engine 20,849, detection engine 7,349, top control units about 12,440.
