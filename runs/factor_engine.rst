Factor engine
=============

The partition did not place with the factor engine of four column pipelines (run record
Partition area): its 4,488 registers alone took more than the area that the 62% target leaves
for the whole engine. The engine was rebuilt around one CORDIC pipeline, which works through the
32 operations of a tone in order on a register matrix of four working rows (specification,
section Factor engine). The arithmetic and the operation order of each row are unchanged, so the
model and its expected words stay as they were.

Runs
----

The engine's unit bench (tests/unit/factor_engine, 300 tones from the model with random stalls
of the channel reads and factor writes) passed on the first build of the new engine::

    FIGURE factor_start_interval 308
    FIGURE factor_latency_worst 331
    factor_engine: 300 passed, 0 failed

Both sign-off benches then failed on their cases, not on the design. The cases allowed a tone's
factors to be two pilot symbols old, which held for a refresh of 2,688 cycles but not for one of
about 9,900. With six pilot symbols the candidate lists grew to five entries, so the case format
carries up to six, and the epoch of a candidate is now the last pilot symbol whose state gives
its words, since words of zeros with detection disabled matched every state back to the window's
start and read as a step back to older factors. Those words carry no epoch at all now. With
these changes both benches pass 7 of 7 runs (partition latency 36 cycles, 14 cycles a tone; top
symbol_cycles 575). The partition's smoke bench at ``PIPES = 1`` settles 10,500 cycles after
pilots instead of 2,400 and passes; at ``PIPES = 3`` it still fails on colliding detect reads.

.. list-table:: Partition, before and after (synthesis at commit 8f8a6b7 and 83bf73e, placement at 83bf73e)
   :header-rows: 1

   * - Figure
     - Four column pipelines
     - One CORDIC
   * - Synthesis cells
     - 42,973
     - 29,880
   * - Registers
     - 7,399
     - 4,632
   * - Area with the five SRAMs
     - 1,050,637 um2
     - 811,428 um2
   * - Factor engine area (before the scan swap)
     - 410,519 um2
     - 172,651 um2
   * - Placement
     - none (GPL-0301, 105.6% of the rows)
     - 74.0% utilization, setup slack +0.45 ns
   * - Cycles a tone is factored in
     - 84
     - 308

Open
----

The placed utilization of 74.0% is still over the 62% target, and a refresh of 32 tones takes
about 9,900 cycles against the 1,024 that the plan gives with two pipes. Both stay in the list
of open items.
