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
