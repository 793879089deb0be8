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
needs. The first build read each word twice, and the partition's workload then failed (``data symbol 26 tone 26:
20d28d1599, expected 0000000000 or a newer word``), because a pilot tone released after the
eighth distinct read wrote its column before the second reads of rows 2 and 3.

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
``tone case 3 word 4: got ffdff9ffbff8, expected ffdff9fdbff8``. After the merge of ``main``
(commit ``6e023d6``) the partition sign-off bench passes 12 of 12 runs (latency 36 cycles, 15
cycles a tone), the top's 12 of 12 (575 cycles a symbol), and ``tests/pipes/run.sh 1`` 9 of 9.

Synthesis of the partition (3 threads)::

    Note: [FLOW-040] 40507 cells, 5459 of them registers, area 960983.0; the clock of 6.67 ns is
    met with 0.02 ns to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from pipes[0].lane.factor/units[2].lane.micro[1]...

The engine alone, synthesized with its lanes kept apart, splits into phase lanes 95,500 um2 (a
stage of three micro-rotations takes about 10,000 um2, one of two 5,500 um2), givens lanes
152,400 um2, working rows 52,300 um2, factor output 29,200 um2 and control with the channel reads
29,700 um2. Of its 3,092 registers, 2,365 are in the lanes and the working rows.

Placement (4 threads) and the floorplan check::

    utilization 92.2% (711619 um2 of cells over 772052 um2 of rows)
    MISS utilization 92.2% over the limit of 62%
    worst slack max 0.39

The rest of the flow was run on the same build to see whether the density holds: clock tree setup
+0.41 ns and hold +0.10 ns, global routing with 0.0% of the die above capacity (tightest gcell
101%) and setup +0.27 ns, detailed routing with no violation and no antenna violation, and the ECO
stage at 730,913 um2 of cells, setup +0.32 ns, hold +0.05 ns and ``check_drc: 0 violations``.
The equivalence check of the ECO stage's netlist against the RTL passes (``equivalence
detect_partition: PASS in 18 s``).

.. list-table:: Partition, before and after (synthesis and layout at commits 543363f and 6e023d6)
   :header-rows: 1

   * - Figure
     - One CORDIC pipeline
     - Systolic array
   * - Cycles between tone starts
     - 308
     - 60
   * - Refresh of 32 tones at one pipe
     - about 9,900
     - 2,043
   * - Cells after synthesis
     - 25,525
     - 40,507
   * - Registers
     - 3,717
     - 5,459
   * - Factor engine registers
     - 1,389
     - 3,092
   * - Factor engine area after synthesis
     - 145,529 um2
     - 365,731 um2
   * - Area with the five SRAMs
     - 738,124 um2
     - 960,983 um2
   * - Cells after placement, utilization
     - 456,147 um2, 59.1%
     - 711,619 um2, 92.2%
   * - Setup slack at placement
     - +0.53 ns
     - +0.39 ns
   * - Cells after the ECO stage
     - 471,993 um2
     - 730,913 um2
   * - Setup and hold after the ECO stage
     - +0.43 ns, +0.08 ns
     - +0.32 ns, +0.05 ns

Decision
--------

The rate is met and the partition places with its setup met, so the systolic engine replaces the
one-pipeline engine. Its utilization of 92.2% against the 62% target is a miss, caused by the
adders of six CORDIC pipelines (about 250,000 um2) and the 2,365 registers of the lanes and working
rows, most of which the budget above shows any engine of this rate to need. The partition's clock tree, routing and ECO stage passed on this build, but extraction at
the sign-off corners, the sign-off layout checks, coverage and mutants were not run.

At ``PIPES`` = 2 and 3 the partition's own workload fails (``tests/pipes/run.sh 2 3``: 3 of 18
runs pass), where it passed with the one-pipeline engine after the factor bank reads were spaced. The
engine's timing is fixed, so it needs every channel read granted by the cycle after its request
and every factor word taken within its queue of three, which more engines on the channel store
and more detect engines on the banks do not give. With one engine at 92% of the rows, a second
pipe would not fit the partition in any case.
