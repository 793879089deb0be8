Partition floorplan
===================

The partition's floorplan was laid out again by its data flow, with the aim of shortening the
long wires that cross the partition and the slack that the factor engine loses after placement.
Every trial ran the partition's flow at 4 threads on the netlist of commit ``1ec4faf`` (the
same synthesis for all), from the floorplan to global routing, and the adopted one on to the ECO
stage, its GDS and the sign-off command. Nets over 200 um are counted by ``make long-nets``
(half perimeter of the pins after placement, route length after global routing).

The floorplan before
--------------------

The SRAMs stood in one north row from x = 265 um (channel store, bank A) with bank B under bank
A, so the only rows of full height were the two ends, 255 um wide each. The placer split the
factor engine, which holds 57% of the cell area, between them: its column units 0 and 1 lay at
x = 97 to 644 um and units 2 and 3 at 2,028 to 2,304 um, with its shared registers between,
while the detect engine took the middle band. In the routed picture the logic crowded the ends
and wires ran the whole length of the partition.

.. list-table:: Where the units lay after global routing, x below which 10, 50 and 90% of the unit's cell area lies (um)
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``input_stage``
     - 408, 483, 627
     - 1,058, 1,159, 1,349
   * - ``estimate``
     - 560, 651, 766
     - 1,082, 1,254, 1,405
   * - ``factor`` (391,000 um2)
     - 94, 989, 2,219
     - 93, 450, 930
   * - ``store``
     - 636, 818, 1,603
     - 1,191, 1,516, 1,875
   * - ``detect``
     - 971, 1,617, 1,920
     - 1,688, 1,938, 2,173
   * - ``output_stage``
     - 2,187, 2,237, 2,305
     - 2,239, 2,285, 2,323

Trials
------

A region is found by query: the floorplan script collects the cells whose names match the
unit's pattern (the kept modules keep their path in every name), counts each flip-flop as the
scan flip-flop that it becomes, and widens a strip of the core from the west until its rows
outside the SRAMs and their halos hold the cells at 90%. Hard fences failed at the partition's
90% of rows: with the factor engine fenced in the middle band and under the channel store, the
rest of the logic could only go to the two ends, the store split between them (591 nets over
200 um within the store) and the reset tree reached the fenced registers through weak repair
buffers with up to 2.3 ns of slew, so placement missed by 2.87 ns::

    store.bank_memory[0].store.macro/A_DIN[3] (RM_IHPSG13_1P_256x48_c2_bm_bist)    6.17    9.05   -2.87 (VIOLATED)
    pipes[0].lane.factor.units[2].lane.rotated.v[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    5.69    7.48   -1.80 (VIOLATED)

The placer treats every region as a fence, whatever its type (SUGGESTED gave the same
placement). The regions therefore guide only the first global placement and are released
before the incremental pass (``guide_regions``), so that repairs, the clock tree and later
stages place every cell freely. The trials below use the default placement seed.

.. list-table:: Trials: worst setup slack (ns), then the count and total length of nets over 200 um
   :header-rows: 1

   * - Floorplan
     - Placement
     - Global routing
     - Overflow (tracks)
   * - Before
     - +0.28, 962, 433 mm
     - +0.31, 1,200, 505 mm
     - 61
   * - Factor engine in the middle band and under the channel store, fenced
     - -2.87, 1,792, 1,140 mm
     - not run
     - not run
   * - The same, released after the first pass
     - -0.78, 1,175, 655 mm
     - not run
     - not run
   * - and the store's own logic east of the factor engine
     - +0.21, 1,366, 779 mm
     - +0.14, 1,557, 856 mm
     - 183
   * - Banks at the east end, channel store beside them, no region
     - +0.33, 791, 381 mm
     - +0.15, 1,043, 451 mm
     - 32
   * - and tone input and estimation in a strip at the west edge, factor engine east of it
     - +0.28, 1,025, 566 mm
     - +0.24, 1,236, 636 mm
     - 54
   * - Channel store at x = 165 um beside that strip, banks at the east end
     - +0.20, 1,105, 590 mm
     - +0.30, 1,222, 605 mm
     - 40
   * - Banks at the east end, factor engine guided into the rows west of them
     - +0.26, 876, 407 mm
     - +0.24, 1,054, 465 mm
     - 24
   * - The same with the bank row 4.8 um further west (adopted)
     - +0.26, 926, 418 mm
     - +0.22, 1,159, 496 mm
     - 47

With the bank row and the middle band kept, none of the regions tried gave fewer long nets than
before. The factor engine needs about 437,000 um2 of rows, so in the band it stretches over
1.5 mm whatever its order, and the units that the band can no longer hold are pushed to the ends,
far from the SRAMs that they use. Moving the banks to the east end opens rows of full height
west of them, in which the factor engine fits in a block of about 1,000 x 500 um beside the
channel store that it reads. Tone input and estimation then settle under the east end of the
channel store, beside its pins. Holding them to a strip at the west edge, in the order of the
ports, gave more long nets in both trials, and with the channel store beside the strip the global
routes were 5 to 7% longer than those of the adopted floorplan over the same three seeds.

The first routed layout with the banks at the east end (bank row at x = 1,134.66 um) had three
cut spacing faults on TopVia1 at (1,130.5, 98.5) um. A TopMetal1 strap of the core grid
(centred at x = 1,132.4 um) ran through the halo west of bank B's first SRAM, where the vias from
the Metal1 rails to the strap met those of the SRAM grid's Metal5 stripe at the same height. The
bank row now starts at x = 1,129.9 um, just east of that strap's west edge, and the router leaves
no violation.

Placement seeds
---------------

Single placements differ by up to 10% in their long-net counts from one seed to the next, so the
present floorplan and the adopted one were placed and routed globally with three seeds each
(``global_placement -random_seed``, set for these runs alone; the flow keeps its default, seed
1).

.. list-table:: Seeds 1, 2 and 3
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slack after placement (ns)
     - +0.28, +0.04, +0.32
     - +0.26, +0.32, +0.26
   * - Slack after the clock tree (ns)
     - +0.17, +0.24, +0.24
     - +0.21, +0.24, +0.20
   * - Slack after global routing (ns)
     - +0.31, +0.34, +0.25
     - +0.22, +0.22, +0.25
   * - Nets over 200 um after placement
     - 962, 1,102, 1,072
     - 926, 879, 868
   * - Their length (mm)
     - 433, 459, 461
     - 418, 405, 402
   * - Nets over 200 um after global routing
     - 1,200, 1,322, 1,292
     - 1,159, 1,067, 1,060
   * - Their length (mm)
     - 505, 526, 535
     - 496, 465, 466
   * - Overflow after global routing (tracks)
     - 61, 62, 68
     - 47, 15, 31
   * - Global route length (mm)
     - 2,553, 2,570, 2,622
     - 2,573, 2,547, 2,581

The new floorplan has 14% fewer nets over 200 um at global routing on average, 9% less of their
length and half the overflow. Its slack at global routing is 0.07 ns lower on average, on CORDIC
stages of the factor engine whose paths are mostly logic.

Adopted floorplan
-----------------

.. list-table:: SRAMs and the region, from the floorplan log of the adopted run (um)
   :header-rows: 1

   * - Object
     - Lower left
     - Orientation
   * - ``store.channel_store.macro``
     - 522.66, 383.96
     - R0
   * - ``store.bank_memory[0].store.macro`` (bank A)
     - 1,130.34, 383.96
     - R0
   * - ``store.bank_memory[1].store.macro`` (bank A)
     - 1,736.58, 383.96
     - R0
   * - ``store.bank_memory[2].store.macro`` (bank B)
     - 1,130.34, 3.78
     - MX
   * - ``store.bank_memory[3].store.macro`` (bank B)
     - 1,736.58, 3.78
     - MX
   * - Region ``factor``, 24,044 cells, 393,930 um2 with scan flip-flops
     - x = 2.4 to 1,007.4, every free row
     - first global placement only

Pins, halos and the power grid are unchanged, and every SRAM's pins face the middle of the
partition. The region takes the rows under the channel store up to x = 1,007.4 um. The layout
was rebuilt from commit ``6e33367`` with the same DEF, and ``signoff run
signoff/detect_partition.toml --only slack,electrical,clocks,routing,placement,macros`` was run
on it and, for comparison, on the build of the floorplan before (commit ``1ec4faf``)::

    PASS  placement    3 of 3 items passed, 8 s
    PASS  routing      6 of 6 items passed, 204 s
    PASS  macros       7 of 7 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 246 s
    PASS  slack        42 of 42 items passed, 247 s
    PASS  clocks       10 of 10 items passed, 298 s
    figures: ... cell_area_um2=7.0847e+05 wire_length_um=1.798e+06 period_ns=6.666 setup_slack_ns=0.46699 hold_slack_ns=0.057553

.. list-table:: Before and after, default seed
   :header-rows: 1

   * - Figure
     - Before (commit 1ec4faf)
     - After (commit 6e33367)
   * - Setup slack after placement, clock tree, global routing (ns)
     - +0.28, +0.17, +0.31
     - +0.26, +0.21, +0.22
   * - Setup and hold slack after the ECO stage (ns)
     - +0.27, +0.06
     - +0.17, +0.05
   * - Sign-off setup and hold slack (ns)
     - +0.479, +0.082
     - +0.467, +0.058
   * - Nets over 200 um after placement and after global routing
     - 962 (433 mm), 1,200 (505 mm)
     - 926 (418 mm), 1,159 (496 mm)
   * - Overflow after global routing
     - 61 tracks on 58 gcell edges
     - 47 tracks on 46 gcell edges
   * - Router violations, sign-off routing
     - 0, pass
     - 0, pass
   * - Cell area at sign-off, rows filled after placement
     - 713,370 um2, 89.8%
     - 708,470 um2, 89.5%
   * - Wire at sign-off
     - 1.801 m
     - 1.798 m
   * - Slack lost to the routed extraction, 99th percentile, after placement, clock tree, global routing (ns)
     - 0.526, 0.312, 0.168
     - 0.684, 0.273, 0.138
   * - Capacitance of nets over 200 um on the global routes, 95th percentile error
     - 30.5%
     - 29.0%
   * - Metal4 capacitance before routing against extraction
     - -12.5%
     - -24.4%

The loss after placement grew. The factor engine's endpoints among the worst 1,000 lose 0.24 ns
at the median from placement to the routed extraction, against none before, and most of it
(0.17 ns) appears with the clock tree, which placement does not see. The largest losses now
fall on the result output's data registers (0.71 ns)::

    slack lost from place to the routed extraction: median 0.206 ns, 99th percentile 0.684 ns, largest 0.712 ns
        0.712   1.107   0.395  output_stage.result_data[36]$_DFFE_PN0P_/D

The losses after the clock tree and after global routing are smaller than before. None of the
three margins is met, before or after, and Metal4 moves further from its fitted value, since the layer values were fitted to
routes of the old floorplan.

Not checked
-----------

Only the six checks above were run on the new layout. DRC, LVS, antennas, the power grid, IR
drop, power, equivalence of the routed netlist and the gate-level simulations were not run on
it. The top was not rebuilt on the new partition's views, whose outline and pins are unchanged.
