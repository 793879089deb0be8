Runs
====

Each row is a layout run. Timing is at the slow corner, with placement parasitics up to the
clock tree, global-route parasitics after it and extracted ones after detailed routing. The top
was placed against the partition's floorplan views, which carry no clock tree, up to the row
"top on the routed partition's views", and against the routed partition's views from there on.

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
   * - clock tree with the constraints read after it (run 1)
     - bullace_mrx
     - clock tree, setup and hold repair
     - -2.84
     - -34.05
     - -1.27
     - not run
     - not run
     - as the first clock tree, 653 hold cells
   * - AXI divider at the head of its tree (run 2)
     - bullace_mrx
     - clock tree, setup and hold repair
     - -4.05
     - -202.57
     - -1.89
     - not run
     - not run
     - core clock gate 1.2 mm from ``clk``, 1,423 hold cells
   * - core clock gate fenced at the clock corner (run 3)
     - bullace_mrx
     - clock tree, setup and hold repair
     - -20.18
     - -281.03
     - -1.30
     - not run
     - not run
     - placement at 0.00 ns; repair after the tree moved 2,286 cells over 100 um
   * - twiddle products split (run A)
     - bullace_mrx
     - global route
     - -4.00
     - -100.42
     - -0.17
     - 15% of the die, up to 721%
     - not run
     - 928,363 um2 of cells (82.5%)
   * - soft blockage on the channel, repair of failing paths only (run B)
     - bullace_mrx
     - global route
     - -3.26
     - -136.87
     - -1.74
     - 10%, up to 625%
     - not run
     - 800,404 um2 (71.1%), placement at -2.29 ns
   * - one fence for the top's units (run C)
     - bullace_mrx
     - global route
     - -20.80
     - -72,160.83
     - -4.94
     - 66%, up to 2,995%
     - not run
     - 798,541 um2, cells moved up to 1.8 mm
   * - soft blockage on the channel (run D)
     - bullace_mrx
     - global route
     - -8.16
     - -622.93
     - -0.41
     - 36%, up to 962%
     - not run
     - 921,830 um2, cells moved up to 2.4 mm
   * - repair of failing paths only (run E)
     - bullace_mrx
     - global route
     - -1.70
     - -79.96
     - -1.69
     - 12%, up to 468%
     - not run
     - 800,032 um2 (71.1%), placement at -1.64 ns
   * - sample input and partition link fences (run F2)
     - bullace_mrx
     - global route
     - -5.27
     - -857.87
     - -1.26
     - 20%, up to 1,512%
     - not run
     - 808,297 um2
   * - placement repair by sizing alone (run G)
     - bullace_mrx
     - global route
     - -1.50
     - -16.14
     - -1.83
     - 9%, up to 446%
     - not run
     - 851,964 um2 (75.7%), placement at +0.33 ns
   * - divider data buffer, skew bound 0.3 ns (run H)
     - bullace_mrx
     - global route
     - -1.33
     - -19.70
     - -0.36
     - 9.0%, up to 440%
     - not run
     - 851,964 um2 (75.7%); placement +0.33 ns, clock tree +0.44 ns and hold +0.10 ns
   * - SRAMs flush with the core's west edge (run I)
     - bullace_mrx
     - global route
     - -1.08
     - -58.31
     - -0.29
     - 10%, up to 431%
     - not run
     - 851,589 um2 (75.7%), placement at -0.02 ns; dropped
   * - placement density 0.82 (run J)
     - bullace_mrx
     - global route
     - -2.03
     - -34.39
     - -1.63
     - 10%, up to 425%
     - not run
     - 856,682 um2 (76.1%), placement at -0.07 ns; dropped
   * - top on the routed partition's views
     - bullace_mrx
     - global route
     - -2.27
     - -55.33
     - -0.28
     - 11%, up to 445%
     - not run
     - placement +0.38 ns, clock tree +0.30 ns and hold +0.11 ns
   * - shift-register scan segments
     - bullace_mrx
     - global route
     - -1.55
     - -85.6
     - -0.38
     - 7.0%, up to 578%
     - not run
     - 784,759 um2 of cells (69.7%)
   * - new buffers join the merge's fence, channel held to 20%
     - bullace_mrx
     - global route
     - -1.44
     - -26.65
     - -0.18
     - 4.7%, up to 427%
     - not run
     - detailed routing stopped: 64,950, 331,670 and 269,959 violations after its first three passes
   * - SRAMs in abutting pairs, pins outward
     - bullace_mrx
     - global route
     - -2.02
     - -39.25
     - -0.86
     - 8.4%, up to 176%
     - not run
     - dropped
   * - corner-turn banks moved north of a middle band
     - bullace_mrx
     - global route
     - -0.77
     - -7.34
     - -0.36
     - 6.6%, up to 428%
     - not run
     - dropped
   * - SRAMs on their side in three columns
     - bullace_mrx
     - global route
     - -5.09
     - -33.05
     - -0.49
     - 1.1%, up to 146%
     - not run
     - corner-turn logic pulled into the merge's fence
   * - and only buffers and repair cells join, kept from later repairs (commit 5ecdf72)
     - bullace_mrx
     - detailed route
     - -0.39
     - -1.58
     - -0.07
     - 1.2%, up to 148%
     - 0
     - 4 antenna violations at SRAM inputs; first whole sign-off run
   * - diodes at every SRAM input
     - bullace_mrx
     - detailed route
     - not read
     - not read
     - not read
     - 0.8%, up to 149%
     - 18,947 after the first pass
     - 1,836 diodes; dropped
   * - diodes at long macro inputs, eco stage, synthesis at medium effort
     - bullace_mrx
     - eco
     - +0.02
     - 0.00
     - +0.03
     - 0.5%, up to 134%
     - 0
     - detailed route -0.95 ns, hold -0.33 ns
   * - synthesis at high effort (commit 17d6972)
     - bullace_mrx
     - eco
     - +0.14
     - 0.00
     - +0.02
     - 0.2%, up to 117%
     - 0
     - 769,162 um2 of cells (70.5%), 0 antenna violations, 2 outputs over their capacitance limit
   * - SRAM clock pins brought level with the registers (commit 17d6972)
     - detect_partition
     - eco
     - +0.44
     - 0.00
     - +0.10
     - none
     - 0
     - 14 clock buffers; setup was +0.54 ns
   * - both modes at both corners on sign-off's extraction spread, port buffers (commit 45474dc)
     - bullace_mrx
     - eco
     - +0.17
     - 0.00
     - +0.08
     - 0.2%, up to 121%
     - 0
     - sign-off slack and electrical pass; shift hold was -0.37 ns on the AXI inputs
   * - the same flow (commit 45474dc)
     - detect_partition
     - eco
     - +0.43
     - 0.00
     - +0.08
     - none
     - 0
     - 129 port buffers beside their pins
   * - factor engine of four column units (commit dffe084)
     - detect_partition
     - eco
     - +0.26
     - 0.00
     - +0.03
     - none, tightest gcell 97%
     - 0
     - 698,673 um2 of cells over 772,052 um2 of rows (90.5%), a tone every 60 cycles
   * - the top on that partition, electrical repair at global routing (commit dffe084)
     - bullace_mrx
     - eco
     - -1.17
     - -32.46
     - +0.08
     - 0.4%, up to 140%
     - 0
     - 11,504 buffers from the electrical repair at global routing
   * - without that repair (commit c246078)
     - bullace_mrx
     - eco
     - +0.21
     - 0.00
     - +0.08
     - 0.1%, up to 109%
     - 0
     - 108,675 um2 less cell area
   * - clock structure from the floorplan, divider's repair buffers removed (commit 2c10a26)
     - bullace_mrx
     - eco
     - +0.39
     - 0.00
     - +0.01
     - not read
     - 0
     - sign-off slack, electrical and clocks pass; skew over both levels 0.698 ns
   * - two and three pipes with the new engine (commit bf9097f)
     - bullace_mrx
     - eco
     - +0.30
     - 0.00
     - +0.03
     - 0.3%, up to 122%
     - 0
     - partition +0.27 ns, +0.06 ns after its ECO stage
   * - partition floorplan by data flow, banks at the east end, factor engine region (commit 6e33367)
     - detect_partition
     - eco
     - +0.17
     - 0.00
     - +0.05
     - 47 tracks on 46 gcell edges, 61 before
     - 0
     - 708,470 um2 of cells at sign-off, 89.5% of the rows after placement, sign-off setup +0.467 ns and hold +0.058 ns
   * - refitted layer values, the top estimating from the extraction rules, partition margins of
       0.20, 0.45 and 0.25 ns (commit 98172ba, run W of the record Layer RC correlation)
     - detect_partition
     - eco
     - +0.42
     - 0.00
     - +0.05
     - none, tightest gcell 94%
     - 0
     - 1,072,422 um2 of cells and SRAMs (92%); sign-off slack, electrical and clocks pass (setup +0.430, hold +0.072 ns)
   * - the same build (commit 98172ba)
     - bullace_mrx
     - eco
     - +0.17
     - 0.00
     - +0.10
     - 0.6%, up to 143%
     - 0
     - 6,163,006 um2 of cells, SRAMs and partitions (94%); sign-off slack, electrical and clocks pass (setup +0.269, hold +0.098 ns)
   * - release run, make signoff from a clean checkout (commit d5c179f)
     - detect_partition
     - eco
     - +0.23
     - 0.00
     - +0.07
     - 28 tracks on 27 gcell edges
     - 0
     - 715,450 um2 of cells, 90.0% of the rows after placement; SIGNOFF PASS, release SIGNOFF PASS (setup +0.489, hold +0.084 ns)
   * - the same run
     - bullace_mrx
     - eco
     - +0.19
     - 0.00
     - +0.09
     - 13,624 tracks
     - 0
     - 829,720 um2 of cells, region 70.0% after placement; SIGNOFF OPEN on mutants (setup +0.346, hold +0.096 ns)
   * - lockup latches where a chain changes clock branch, chains ordered by branch (commit e037d8f)
     - detect_partition
     - eco
     - +0.18
     - 0.00
     - +0.04
     - 32 tracks on 31 gcell edges
     - 0
     - 89.6% of the rows after placement, 9 lockup latches; sign-off timing, structure, crossings and equivalence pass (setup +0.415, hold +0.062 ns)
   * - the same build
     - bullace_mrx
     - eco
     - +0.26
     - 0.00
     - +0.08
     - 17,322 tracks
     - 0
     - region 69.8% after placement, 31 lockup latches; sign-off timing, structure, crossings and equivalence pass (setup +0.390, hold +0.086 ns)

   * - result merge strip in five fences (Top routing run 6, commit 7c2d328)
     - bullace_mrx
     - eco
     - +0.20
     - 0.00
     - +0.09
     - 8,568 tracks on 3,479 gcell edges
     - 0
     - sign-off slack, electrical and clocks pass (setup +0.376, hold +0.091 ns)
   * - and cells moved off the partitions before repair (Top routing run 8, commit 9896060)
     - bullace_mrx
     - eco
     - +0.19
     - 0.00
     - +0.10
     - 7,933 tracks on 3,151 gcell edges
     - 0
     - sign-off slack, electrical and clocks pass (setup +0.265, hold +0.097 ns)
   * - sign-off run of the merge strip and lockup layouts, make signoff from a clean checkout (commit 22713cc)
     - detect_partition
     - eco
     - +0.18
     - 0.00
     - +0.04
     - 32 tracks on 31 gcell edges
     - 0
     - 716,156 um2 of cells, 89.6% of the rows after placement; SIGNOFF PASS (setup +0.415, hold +0.062 ns)
   * - the same run
     - bullace_mrx
     - eco
     - +0.24
     - 0.00
     - +0.10
     - 6,711 tracks on 2,712 gcell edges
     - 0
     - 820,492 um2 of cells, region 68.9% after placement; SIGNOFF OPEN on mutants (setup +0.364, hold +0.098 ns)
   * - stage margins of that run ranked by class of endpoint (Stage margin ranking, commit 6fe8a1c)
     - detect_partition
     - eco
     - +0.18
     - 0.00
     - +0.04
     - 32 tracks on 31 gcell edges
     - 0
     - 81 endpoints over the placement margin of 0.20 ns (99th percentile 0.330 ns), 37 of them result_ready paths into the output stage with 0.23 ns of clock branch offset and 44 factor engine and estimate paths with 0.13 ns more data
   * - the same ranking
     - bullace_mrx
     - eco
     - +0.24
     - 0.00
     - +0.10
     - 6,711 tracks on 2,712 gcell edges
     - 0
     - 491, 277 and 309 endpoints over the placement, tree and global-route margins, mostly partition links, result_ready paths and data, and the 37 reset release endpoints lose 2.37 ns (median) at placement
   * - stage margins by design: placement latencies, partition repeaters, link buffers and the ready fan-out (Stage margins by design run 6, commit 5064d40)
     - bullace_mrx
     - eco
     - +0.17
     - 0.00
     - +0.08
     - 7,476 tracks on 4,468 gcell edges
     - 0
     - 6,160,769 um2 with the SRAMs and partitions (94%); stage losses 1.629, 0.942 and 0.783 ns; sign-off slack and electrical pass (setup +0.215, hold +0.099 ns), the rest not run
   * - nets over 200 um on twice the spacing, layer values refitted (Layer RC correlation run NR5, commit 205ad18)
     - detect_partition
     - eco
     - +0.04
     - 0.00
     - +0.03
     - 90 tracks on 86 gcell edges
     - 0
     - long nets 5.0% and 15.4%, every layer within 4.4%; whole sign-off run passes but for the record check on setup slack (setup +0.260, hold +0.053 ns)
   * - release 1.1, first build: reset pipelines and their lines, link and scan repeaters, placement latencies, the partition's rule for long nets (Release 1.1, make signoff at commit 3e3d744)
     - detect_partition
     - eco
     - +0.19
     - 0.00
     - +0.02
     - 62 tracks, no congestion warning
     - 0
     - 712,602 um2 at sign-off, 89.3% after placement; sign-off +0.426 and +0.037 ns, SIGNOFF PASS
   * - the same release
     - bullace_mrx
     - eco
     - +0.42
     - 0.00
     - +0.06
     - 1,992 tracks over 115%, 306 gcell edges short, congestion warning
     - 0
     - 864,712 um2 at sign-off, region 72.8% after placement; sign-off +0.435 and +0.082 ns, SIGNOFF OPEN on mutants; stage losses 1.760, 0.753 and 0.323 ns
   * - stage margins run 13: channel repeaters and trunk held on the channel's rows, hold margin 0.10 ns (Stage margins by design)
     - bullace_mrx
     - eco
     - +0.16
     - 0.00
     - +0.10
     - congestion warning
     - 0
     - sign-off +0.194 and +0.101 ns; stage losses 1.814, 0.798 and 0.556 ns
   * - run 14: run 13 with repairs on failing paths after placement
     - bullace_mrx
     - eco
     - +0.10
     - 0.00
     - +0.08
     - congestion warning
     - 0
     - sign-off +0.471 and +0.102 ns, clock slew 181 ps at one register; stage losses 0.962, 0.670 and 0.652 ns
   * - run 15: run 14 with the blockage cut to the cells, padding spread, arrivals read again, on partition P3
     - bullace_mrx
     - eco
     - +0.16
     - 0.00
     - +0.08
     - congestion warning
     - 0
     - sign-off +0.420 and +0.103 ns, clock tree 3.010 and 0.606 ns; stage losses 0.894, 0.584 and 0.489 ns
   * - run 16: run 15 with the merge lead and inner channel rows, on partition P7 (commit 1033896)
     - bullace_mrx
     - eco
     - +0.17
     - 0.00
     - +0.10
     - 1,528 tracks over 115%, 148 gcell edges short, congestion warning
     - 0
     - sign-off +0.274 and +0.099 ns, clock tree 2.770 and 0.470 ns, port skew 0.081 ns; stage losses 0.898, 0.645 and 0.546 ns
   * - run 17: run 16 with a setup margin of 0.40 ns at the ECO stage (not kept)
     - bullace_mrx
     - eco
     - +0.34
     - 0.00
     - +0.08
     - 1,528 tracks over 115%, 148 gcell edges short, congestion warning
     - 0
     - sign-off +0.359 and +0.099 ns; stage losses 0.816, 0.960 and 0.952 ns
   * - partition runs P2 to P6: placed cells held through the tree, its repair and global routing's, placement margin 0.25 ns, repairs on failing paths (Stage margins by design)
     - detect_partition
     - eco
     - +0.12 to +0.20
     - 0.00
     - +0.07
     - not read
     - 0
     - placement losses 0.244, 0.205, 0.347, 0.366 and 0.344 ns; P3 sign-off +0.343 and +0.090 ns
   * - partition run P7: hold margin 0.07 ns at the ECO stage (commit 1033896)
     - detect_partition
     - eco
     - +0.19
     - 0.00
     - +0.07
     - not read
     - 0
     - sign-off +0.426 and +0.082 ns; stage losses 0.325, 0.270 and 0.119 ns
   * - release 1.1: the first build's design with the channel cells held, repairs on failing paths at the top and the hold margins (Release 1.1, make signoff at commits a2a4ee0 and 3e20e0e, the same figures)
     - detect_partition
     - eco
     - +0.19
     - 0.00
     - +0.07
     - 62 tracks, no congestion warning
     - 0
     - 712,958 um2 at sign-off, 89.3% after placement; sign-off +0.426 and +0.082 ns, SIGNOFF PASS; stage losses 0.325, 0.270 and 0.119 ns
   * - the same release
     - bullace_mrx
     - eco
     - +0.17
     - 0.00
     - +0.10
     - 1,528 tracks over 115%, 148 gcell edges short, congestion warning
     - 0
     - 877,553 um2 at sign-off, region 72.7% after placement; sign-off +0.274 and +0.099 ns, SIGNOFF OPEN on mutants; stage losses 0.898, 0.645 and 0.546 ns
   * - release 1.2 ECO, first design: cones of the changed registers copied from the patched synthesis (Release 1.2, Attempts)
     - bullace_mrx_eco1
     - ECO stage, routed
     - -3 to -5
     - not read
     - not read
     - not read
     - not read
     - 550 to 1,000 new cells spread 100 to 250 um in the full region around the counters
   * - release 1.2 ECO, second design: take sources over two core cycles, a parallel-prefix subtraction beside each counter
     - bullace_mrx_eco1
     - ECO stage, routed
     - -0.5 to -0.9
     - not read
     - +0.06 to +0.10
     - not read
     - 0
     - 750 to 1,100 new cells
   * - release 1.2 ECO as released: shared take modules beside the release 1.1 next counts, placed in a window and legalized with the cells beside the counters first
     - bullace_mrx_eco1
     - ECO stage, routed
     - +0.16
     - 0.00
     - +0.08
     - not read (incremental)
     - 0
     - 654 cells added, 20 removed, 0 resized or moved, 829 nets routed again; sign-off +0.259 and +0.099 ns
   * - release 1.3: make signoff at commit 20c7310, the partition's RTL changed at two and three pipes only (Release 1.3)
     - all three levels
     - eco and ECO stage
     - as release 1.2
     - 0.00
     - as release 1.2
     - as release 1.2
     - 0
     - the partition's routed DEF byte for byte that of a build of commit 6807272, and both routed pictures the committed ones of release 1.2; sign-off figures as release 1.2

The records Partition area, Factor engine, Partition sign-off, Top placement, Top clock tree, Top routing, Bench closure, Flat timing, Layout checks, Equivalence, RTL freeze, Pipes per partition, Top sign-off: decks, shift-mode hold, slew and port buffers, Factor engine rate, Layer RC correlation, Whole sign-off run, Partition floorplan, Release run, Scan lockup latches, Sign-off of the merge strip and lockup layouts, Stage margin ranking, Stage margins by design, Release 1.1, Release 1.2 and Release 1.3 stand beside this table.
