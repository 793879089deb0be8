Factor engine rate
==================

A pipe must factor a tone every 64 cycles, so that a refresh of the 32 tones of a partition ends
within the 2,048 cycles that the pilot spacing leaves at one pipe. The engine of one CORDIC
pipeline (run record Factor engine) takes 308 cycles a tone and about 9,900 a refresh. The engine
of four column pipelines took 84 cycles and did not place (run record Partition area). This record
holds the budget that a third engine was designed to, and the trials of that engine.

Budget
------

The partition was synthesized at commit ``543363f`` with its units kept apart, and placed with 4
threads. Synthesis counts registers as plain flip-flops of 49.0 um2, and the scan swap after the
floorplan makes each one a scan flip-flop of 63.5 um2.

.. list-table:: Partition at commit 543363f
   :header-rows: 1

   * - Unit
     - Cell area after synthesis (um2)
     - Of which registers (um2)
   * - ``factor_engine`` (1,389 registers)
     - 145,529
     - 68,074
   * - ``detect_engine``
     - 104,066
     - 35,657
   * - ``factor_store`` without its five SRAMs
     - 52,593
     - 32,828
   * - ``channel_estimate``
     - 38,116
     - 17,538
   * - ``tone_input``
     - 22,136
     - 13,688
   * - ``result_output``
     - 16,676
     - 10,582
   * - partition top level
     - 4,759
     - 3,821
   * - Total, 25,525 cells and 3,717 registers
     - 383,874
     - 182,188

The floorplan check of that placement reports 456,147 um2 of cells over 772,052 um2 of rows
(59.1%), so 62% leaves 22,525 um2. The placed cells are 1.042 times the synthesized cells after
the scan swap, which puts the engine at about 172,600 um2 after placement and the rest of the
partition at 283,500 um2. At 62% the engine may therefore take 195,100 um2 after placement, or
187,300 um2 counted at synthesis with scan registers. With the combinational logic of the present
engine (77,500 um2) that is 1,730 registers, 341 more than it has.

The rate sets a floor under that logic. With the entries that are known to be zero left out, a
tone needs 272 CORDIC operations on a pair (32 of them vectoring), each of 12 micro-rotations and a
gain compensation. Within 60 cycles, so that a refresh of 31 intervals and one engine latency
stays within 2,048 cycles, that is 4.53 pairs a cycle, or 4.53 CORDIC pipelines that are never
idle. A pipeline of the present engine has 26,600 um2 of logic and 275 registers, which gives:

.. list-table:: Floor of a 60-cycle engine at synthesis, with scan registers
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Adders of 4.53 pipelines
     - 120,600
   * - Their pipeline registers (1,246)
     - 79,100
   * - Working rows, at least one tone's 896 bits
     - 56,900
   * - Output words and control, as now
     - 20,000
   * - Total
     - 276,600

That is 1.48 times the budget before any pipeline waits for a result, and it would place the
partition at about 74%. No engine of this arithmetic can factor a tone every 64 cycles within
62%, so the third engine aims at the rate with the fewest registers and adders that keep its
pipelines busy. Its utilization is recorded below with the decision.

Design
------

The third engine (specification, section Factor engine) is a systolic array of four column units
with six CORDIC pipelines: one givens lane for each unit, of six stages of two micro-rotations, and
two phase lanes of four stages of three, each shared by two units on alternate cycles. A row passes
between units as a stream of one value a cycle and is held nowhere on the way, so the working rows
are held once: a pivot row in its givens lane and an 8-register loop, and for 7 more registers
while its lane finishes the tone before. A unit takes a row every 15 cycles, the 15 values of a
givens step in column 0, so a tone starts every 60 cycles.

Two units can share a phase lane only if they are 31 cycles apart, one more than two periods, and
that distance is 18 cycles plus the latencies of a phase lane and a givens lane. Their latencies
must therefore add up to 13, which six stages of two micro-rotations in the givens lanes (7) and
four of three in the phase lanes (6) do. The stages of three are the engine's longest paths. Of the
six lanes' 90 slots in a period, 74 carry a value.

The engine keeps the ports of the present one. The final rows of two tones overlap at the output,
so the factor store's write side now writes each word to the oldest tone in the engine that has not
yet received it. The engine reads each channel word once and keeps the half that the odd row
needs. The first build read each word twice, and the partition's workload then failed::

    ERROR cycle 15783 test workload: data symbol 26 tone 26: 20d28d1599, expected 0000000000 or
    a newer word

A pilot tone, released once all eight words had been read, wrote its column between the two reads
of a word for rows 2 and 3.

Runs
----

The unit bench (300 tones from the model, with channel reads refused for up to one cycle in a row
and factor words for up to two, as the store does at one pipe) at commit ``f52f2be``::

    FIGURE factor_start_interval 60
    FIGURE factor_refresh_cycles 2043
    FIGURE factor_latency_first 183
    FIGURE factor_latency_worst 240
    factor_engine: 300 passed, 0 failed

``factor_refresh_cycles`` counts from the first of 32 back-to-back starts to the last tone's end,
within 2,048 by 5 cycles. The same bench with one expected bit flipped (``CORRUPT=40``) fails with
``tone case 3 word 4: got ffdff9ffbff8, expected ffdff9fdbff8``. At ``296468c``, after the
merges of ``main``, the unit bench gives the same figures, the partition sign-off
bench passes 13 of 13 runs (latency 36 cycles, 15 cycles a tone), the top's 15 of 15 (575 cycles a
symbol), and ``tests/pipes/run.sh 1`` 9 of 9.

The first mutation run stopped with no mutant on: every run of the partition bench failed on the
RTL as the mutation flow's front end reads it. The same front end's netlist in the unit bench gave
``tone case 1 word 11: got 7ff0000007ff, expected 7ff7ff7ff7ff``, since it took the writes of
R(1,1) and R(2,2) into their fields of an array word of the diagonal as lost. Commit ``e82af6f``
keeps the two diagonal words in plain registers with an enable for each field, and both readings
then pass.

Synthesis of the partition at the last commit, ``296468c``, gives 40,648 cells, 5,249 of them
registers, and 955,040 um2 with the SRAMs (the engine 357,615 um2), and its estimate of the layout
meets the clock with 0.08 ns to spare. At ``f52f2be`` the engine
alone, synthesized with its lanes kept apart, split into phase lanes 95,500 um2 (a
stage of three micro-rotations takes about 10,000 um2, one of two 5,500 um2), givens lanes
152,400 um2, working rows 52,300 um2, factor output 29,200 um2 and control with the channel reads
29,700 um2. Of its 3,092 registers then, 2,365 were in the lanes and the working rows, and
sharing the pivot rows' wait between units 0 and 1, and 2 and 3 (``1f15dff``), took 210 of them
out.

Placement (4 threads) and the floorplan check::

    utilization 90.5% (698673 um2 of cells over 772052 um2 of rows)
    MISS utilization 90.5% over the limit of 62%
    worst slack max 0.31

Each trial was synthesized and placed from a clean stage. The one-pipeline engine was built the
same way at ``d91b393`` and ``6469cdf``, the commits of ``main`` that the trials merged; the second
brought the fitted layer values and estimates of the layout.

.. list-table:: Trials (synthesis at the slow corner, placement with 4 threads)
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Engine area (um2)
     - Area with SRAMs (um2)
     - Cells placed (um2)
     - Utilization
     - Setup slack at placement
     - Cycles a tone
   * - ``d91b393``, one pipeline
     - 25,557
     - 3,717
     - 144,813
     - 737,973
     - 456,166
     - 59.1%
     - +0.57 ns
     - 308
   * - ``f52f2be``, systolic array
     - 40,507
     - 5,459
     - 365,731
     - 960,983
     - 710,679
     - 92.1%
     - +0.40 ns
     - 60
   * - ``6e023d6``, the same after a merge of ``main``
     - 40,507
     - 5,459
     - 365,731
     - 960,983
     - 711,619
     - 92.2%
     - +0.39 ns
     - 60
   * - ``e56d86d``, diagonal words in plain registers, no rotated output in unit 3
     - 40,414
     - 5,459
     - 365,580
     - 960,408
     - 708,721
     - 91.8%
     - +0.35 ns
     - 60
   * - ``e8b0807``, after a merge of ``main`` at ``d91b393``
     - 41,047
     - 5,459
     - 369,670
     - 966,148
     - 708,683
     - 91.8%
     - +0.35 ns
     - 60
   * - ``960b1f2``, the same timing with a simpler ready
     - 40,670
     - 5,459
     - 365,115
     - 961,476
     - 710,876
     - 92.1%
     - +0.40 ns
     - 60
   * - ``1f15dff``, one wait line for each pair of units
     - 40,865
     - 5,249
     - 359,896
     - 956,824
     - 701,155
     - 90.8%
     - +0.35 ns
     - 60
   * - ``6469cdf``, one pipeline
     - 25,640
     - 3,717
     - 145,535
     - 738,607
     - 456,182
     - 59.1%
     - +0.38 ns
     - 308
   * - ``296468c``, ``1f15dff`` after a merge of ``main`` at ``6469cdf``
     - 40,648
     - 5,249
     - 357,615
     - 955,040
     - 698,673
     - 90.5%
     - +0.31 ns
     - 60

The rest of the flow was run on each build to see whether the density holds:

.. list-table:: Later stages of the partition at 6469cdf and 296468c
   :header-rows: 1

   * - Stage
     - One pipeline
     - Systolic array
   * - Clock tree: setup, hold
     - +0.43 ns, +0.10 ns
     - +0.01 ns, +0.10 ns
   * - Global routing: setup, share of the die over capacity
     - +0.43 ns, 0.0%
     - +0.31 ns, 0.0% (tightest gcell 94%)
   * - Detailed routing: cells, violations, setup, hold
     - 470,260 um2, 0, +0.44 ns, +0.10 ns
     - 715,478 um2, 0, +0.32 ns, +0.09 ns
   * - ECO stage: setup, hold, DRC, antennas
     - +0.43 ns, +0.09 ns
     - +0.26 ns, +0.03 ns, none, none

At this density the slack after the clock tree moves by up to 0.35 ns from one trial to the
next. At ``e8b0807`` global routing missed by 0.06 ns (TNS -0.12 ns) on three endpoints of the
channel estimate's scaling product (``estimate.real_high[0]`` to ``estimate.real_scaled[17]``),
which the denser placement spreads, and detailed routing met it again. At ``1f15dff`` detailed
routing left hold at -0.02 ns, which the ECO stage repaired. The equivalence check of the ECO
stage's netlist against the RTL passes at ``296468c`` (``equivalence detect_partition: PASS in
15 s``), and so does the scan shift of its four chains. After the merge of ``main`` at ``6f170a4``,
which changes the ECO stage's limits, the partition's figures through the ECO stage are the same.

Coverage passes at ``1f15dff`` and ``296468c``, and mutants reach 25 of 30 and 16 of 20 in control
logic. The
two survivors in the engine are a lost reset on a givens lane's first vector flag and on phase lane
B's entry valid, both cleared again by the first vector or entry after a reset before any result
depends on them. The sign-off command's gate-level simulation passes 20 of 20 runs on the
synthesized and the routed netlist from random and all-ones starts, its equivalence check 6 of 6
items, and its early constraint checks pass on the synthesized netlist.

Decision
--------

The rate is met and the partition places with its setup met, so the systolic engine replaces the
one-pipeline engine. Its utilization of 90.5% against the 62% target is a miss, caused by the
adders of six CORDIC pipelines (about 250,000 um2) and the 2,155 registers of its lanes and working
rows, most of which the budget above shows any engine of this rate to need. The partition went
on through its clock tree, both routings and the ECO stage on the same build with setup and hold
met, but with 0.01 to 0.41 ns of setup slack after the clock tree over the trials, where the
one-pipeline partition has 0.43 to 0.46 ns. Extraction at the sign-off corners and the sign-off
layout checks were not run.

The top was placed on the new partition's views three times. At ``32225da`` its clock tree stage
stopped with an error: placement had put a repair buffer, which may not be changed, on the AXI
clock divider's scan load, and the stage's delay cell for that load cannot be inserted in front of
it. At ``1f15dff`` and ``296468c`` the top went through to the ECO stage:

.. list-table:: Top, setup slack on the systolic partition's views, against the build of main that was current at each run
   :header-rows: 1

   * - Stage
     - ``1f15dff``
     - main then
     - ``296468c``
     - main then
   * - Placement
     - -0.15 ns
     - -1.01 ns
     - -1.94 ns
     - +0.58 ns
   * - Clock tree
     - -1.25 ns
     - -0.82 ns
     - +0.17 ns
     - +0.32 ns
   * - Global routing
     - -0.79 ns
     - +0.15 ns
     - -1.03 ns
     - -0.25 ns
   * - Detailed routing
     - -0.45 ns
     - +0.38 ns
     - -1.04 ns
     - +0.18 ns
   * - ECO stage
     - -0.17 ns (TNS -1.20 ns)
     - +0.06 ns
     - -1.27 ns (TNS -32.9 ns)
     - +0.01 ns

Every failing endpoint lies inside the top: the corner turn's links (``u_corner_turn.second_a[2]``
to ``u_corner_turn.partition_link[3].u_link.head_data[13]``) at ``1f15dff``, and the FFT's first
twiddle product (``u_fft.twiddle1.multiplier.common_high[1]`` to ``product[14]``) and the core
reset's fan-out to the partition links at ``296468c``. No failing path runs through a partition, so
the top's own paths, which close by a few tenths of a nanosecond on main, move by more than a
nanosecond with each new set of partition views. This is not mended here.

At ``PIPES`` = 2 and 3 the partition's own workload fails (``tests/pipes/run.sh 2 3``: 3 of 18
runs pass), where it passed with the one-pipeline engine after the factor bank reads were spaced.
The engine's timing is fixed, so it needs every channel read granted by the cycle after its request
and every factor word taken within its queue of three, which more engines on the channel store and
more detect engines on the banks do not give. With one engine at 91% of the rows, a second pipe
would not fit the partition in any case.
