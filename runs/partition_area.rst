Partition area
==============

The partition was synthesized at ``PIPES = 1`` from the RTL whose benches pass (7 of 7 runs) and
floorplanned in its 2340 x 507.5 um outline. Synthesis gave 42,973 cells, 7,399 of them registers,
and 1,050,637 um2 with the five SRAMs, and estimated the clock met with 0.06 ns to spare. The
floorplan read 90.2% of the core, SRAMs included. Global placement stopped at once::

    [INFO LPN-0111] In region top-level: the cells, with padding, take 804158.44 um^2, and the
    rows have 761307.09 um^2 beside taps, fixed cells and blockages
    [ERROR GPL-0301] Utilization 105.629 % exceeds 100% in region top-level.

Against the 62% target the cells are 1.7 times too large, so no placement, clock tree or route
of the partition exists and the top is placed against the partition's floorplan views.

Cause
-----

Every register is an IHP scan flip-flop of 63.5 um2, so the 7,399 registers alone take 470,000 um2,
as much as the whole cell budget of the plan (0.497 mm2 at 62%). The plan's estimate of 23,000
cells at 20 um2 a cell holds about 4,000 registers. The registers by unit, counted in the netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - factor engine, four column pipelines
     - 3,084 (pivot loops 832, pivot staging 512, CORDIC stages 896, row delays 320)
   * - factor engine, output buffer
     - 926
   * - factor engine, channel buffer
     - 414
   * - factor engine, row hand-over between columns
     - 64
   * - detect engine with its multiplier
     - 727
   * - refresh queue, factor store control and SRAM read registers
     - 1,056
   * - tone input, with its 8-beat queue
     - 476
   * - channel estimate
     - 358
   * - result output, boundary registers and reset
     - 294

Without its factor engine the partition holds 2,911 registers and about 0.33 mm2 of cells
after the scan swap, which leaves a factor engine about 0.17 mm2 of the 62% budget, a third of
its present 0.48 mm2. Meeting the target needs a factor engine that keeps its working rows in
far fewer registers than four column pipelines (the plan's engine factors a tone every 64 cycles,
this one every 84), which is a change of the architecture and is not started. Smaller steps
that keep the schedule (factor fields written straight into the SRAMs, the channel read from its SRAM at use, one noise
value per pilot symbol in the queue) would save about 1,600 registers, which is not enough to
place.
