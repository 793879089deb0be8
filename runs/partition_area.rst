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

Area recovery
-------------

After the one-pipeline factor engine (commit ``83bf73e``) the partition placed, but its cells
took 74.0% of the core against the 62% target. The area was then taken out of the RTL in the
commits below, without a change of function: every bench passes, with the same latency (36
cycles) and tone rate (14 cycles) as before. Synthesis was split by module first. The
factor engine's working matrix alone was 107,131 um2, 57,000 of it in its two 64-to-1 read
ports and four write sources per word, and the factor store held 384 bits of SIGMA, one value
for each tone.

- ``14e888b``: two SIGMA values and one select bit per tone in the factor store, and the
  refresh-reading and recent-flip sets taken from each engine's own tone.
- ``a0fabb2``: the working matrix stored at 15 bits (columns 0 to 3) and 13 bits (columns
  4 to 7), the widths that the column norms allow.
- ``766fcf4``: a four-beat tone queue with the first beat's fields held once.
- ``85cf050``: the factor engine's CORDIC tags replaced by retire counters, one direction pair
  per CORDIC stage, the unused late-givens path removed.
- ``44ead37``: one factor word of output room with one pipe, since the store refuses a word
  for at most two cycles and the words of a row come four cycles apart.

Placement (``make ABSTRACT_STAGE=floorplan build/detect_partition/place/check.rpt``, 4 threads)
of the last commit reports::

    utilization 61.6% (454391 um2 of cells over 737396 um2)
    0 misses
    worst slack max 0.48

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Area after synthesis, with SRAMs (um2)
     - Cells after placement (um2)
     - Utilization
     - Setup slack at placement (ns)
   * - ``83bf73e``
     - 29,880
     - 4,632
     - 811,428
     - 546,013
     - 74.0%
     - +0.45
   * - ``14e888b``
     - 28,165
     - 4,246
     - 781,923
     - not placed
     - not placed
     - not placed
   * - ``a0fabb2``
     - 27,416
     - 4,117
     - 769,518
     - not placed
     - not placed
     - not placed
   * - ``766fcf4``
     - 26,327
     - 3,920
     - 752,317
     - 473,460
     - 64.2%
     - +0.55
   * - ``85cf050``
     - 25,880
     - 3,821
     - 745,345
     - not placed
     - not placed
     - not placed
   * - ``44ead37``
     - 25,525
     - 3,717
     - 738,124
     - 454,391
     - 61.6%
     - +0.48

The figures of ``83bf73e`` are those recorded with that commit. The partition's clock tree,
routing and hold repair were not run, so the growth that they bring is not yet measured.
The two-SIGMA store relies on SIGMA changing only between pilot symbols, as the configuration
timing gives. The one-word output room holds only at one pipe, so more pipes keep three words.
At two and three pipes the partition's own workload still fails, as it did at ``83bf73e``.
