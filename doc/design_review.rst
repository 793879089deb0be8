Bullace-MRX design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan,
and again later by a second reading of both. Each row gives a case that fails in the plan as
first written, its severity, the change made or the reason for none, and the test or run that
shows the case closed. Rows R1 to R7 come from the first review, R8 to R13 from the second, and
R14 from the first placement of the full partition. Rows R15 to R21 come from a review of the
factor engine of four column units (specification, Factor engine) by a reader who had only the
requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one pipe a refresh needs 2,048 cycles after the channel store is complete, and the
       next pilot arrives about 3,464 cycles after the last one, so a refresh that restarts at
       every pilot never finishes and no result is ever produced.
     - high
     - Refresh in tone order, each tone factored as soon as its channel is written, with its
       own bank select flipped when its factors are complete. A refresh is never restarted. A
       pilot tone whose channel is still needed waits with ``tone_ready`` low. Tones without
       factors give zero-weight results.
     - Partition bench at ``tone_ready`` pace and real-time pacing; PIPES = 1, 2 and 3
       simulation; top bench run from reset with zero-weight results until each tone has
       factors.
   * - R2
     - ``axi_aresetn`` cleared the divider and released through a synchronizer clocked by the
       stopped AXI clock, so the AXI domain never left reset.
     - high
     - The divider is cleared by the synchronized core reset alone. The AXI clock runs through
       an AXI reset and stops low in a core reset.
     - Top bench resets run (each reset alone, both, minimum lengths, access in the first cycle
       after each); four-state reset simulation.
   * - R3
     - Advancing SRAM clocks by 0.4 ns on top of 0.5 ns of register skew gave 0.9 ns between a
       partition 0 SRAM and a late register in partition 3, over the 0.8 ns limit. The hold
       figure used was the address pin's, not the 1.08 ns of data-in.
     - high
     - SRAM clock pins are balanced with the registers. SRAM input hold is met with delay
       cells. The top's padding sits on the common trunk.
     - Insertion-delay and skew script on flat timing of both levels; hold at the slow and
       fast corners at both levels.
   * - R4
     - A 2300 x 497.5 um partition held 23,000 cells at 60.9%, and the clock tree and SRAM hold
       cells took it to 63.4% before the usual growth of 15%.
     - medium
     - Narrower channels and top region give 2340 x 507.5 um partitions. The cell area is
       measured at the first synthesis and any shortfall is recovered in the RTL.
     - First synthesis area at both levels and the placed utilization, in the run records.
   * - R5
     - After a stop the FFT flushed for 512 cycles while a new ``sample_sync`` 700 cycles after
       the stop brought new samples, so two symbols needed one FFT slot. A stop in mid-symbol
       padded a partial symbol and sent it on.
     - medium
     - A ``sample_sync`` during a flush ends it and restarts framing. A symbol cut off is dropped
       and counted, never padded.
     - Top bench gaps run (577, 700 and 1,024 cycles, a stop in mid-symbol).
   * - R6
     - The FFT output starts about 255 samples after its input, so symbol n+2 overwrites symbol
       n's corner-turn bank at about 1,720 cycles, and dispatch at one tone every 4 cycles ends
       at about 1,680.
     - medium
     - Dispatch as fast as the partitions accept, at most one tone every 2 cycles. A symbol that
       needs a busy bank is dropped whole and counted.
     - Top bench back-pressure run.
   * - R7
     - The locked cell counts are twice the estimates, so the size check allows 1.5 times the
       doubled figure.
     - medium
     - None. The count is a ceiling on the synthesized netlist, since synthesis settings alone
       move it by half. The planned size is held by the placed count and the outline.
     - First synthesis count at both levels and the placed count, in the run records and the
       README.
   * - R8
     - Linear interpolation between pilots 16 tones apart: with one LED 8 samples late, the
       neighbouring pilots read h and -h and the tone between them is estimated as zero. At 4
       samples the estimate is still 29% low. A model written from the plan repeats the error.
     - high
     - The LED of a pilot tone rotates with the pilot symbol, marked by the new input
       ``sample_frame``, so each tone measures all four columns itself over four pilot symbols
       and no interpolation is used.
     - Model floating-point check with an 8-sample delay; top bench workload.
   * - R9
     - ``rst_n`` falling 0.3 ns after a rising edge of the AXI clock cleared the divider at once
       and sent a 0.3 ns pulse to the AXI registers and the master. ``axi_aresetn`` falling as
       the core loaded its shadow copies gave a mix of old and reset bits.
     - high
     - Both resets are sampled by their own clock and assert on an edge. The divider is cleared
       on a rising edge of ``clk``, and the AXI registers clear on one edge of the AXI clock.
     - Top bench resets run with a reset in each cycle of a transfer; timing of the reset
       synchronizers at sign-off.
   * - R10
     - ``result_ready`` low while D1 is dispatched drops D3, and the result port then delivers
       D1, D2, D5, so the demapper takes D5 for D3.
     - medium
     - A new output ``result_symbol`` carries each word's symbol number, counted at the sample
       input over all symbols, so a drop leaves a visible gap.
     - Top bench back-pressure run checks the numbers.
   * - R11
     - An early ``sample_sync`` moves framing by one sample, but no partition is told, so tones
       are detected with old factors that are rotated by up to 179 degrees, with normal weights.
     - high
     - The first pilot symbol after any resynchronisation carries ``tone_restart``, which clears
       every channel and factor valid bit in the partitions and keeps an older refresh from
       setting them.
     - Top bench sync run; partition bench restart run.
   * - R12
     - A stop or early sync after 100 useful samples of symbol n leaves the complete symbol n-1
       half inside the FFT, and the plan said nothing of it.
     - medium
     - After a stop the FFT is flushed until n-1 has left, and n-1 is detected. A
       resynchronisation drops and counts both and releases the half-written bank.
     - Top bench gaps and sync runs.
   * - R13
     - The result merge east of the partitions needs clock, reset, scan enable and a scan chain,
       but the partitions fill the core height and the channels were reserved for power.
     - medium
     - The channel between partitions 1 and 2 is 30 um with placement rows for that branch, and
       the partitions are 507.5 um high. The branch is in the clock trunk's budget.
     - Top floorplan and clock tree runs; floorplan check script (channel widths).
   * - R14
     - The plan sizes a partition at 23,000 cells of about 20 um2, but every register is a scan
       flip-flop of 63.5 um2. The partition at one pipe holds 7,399 registers (470,000 um2) and
       needs 804,158 um2 with padding in 761,307 um2 of rows, against the 62% target.
     - high
     - The factor engine's four column pipelines (4,488 registers) were replaced by one CORDIC
       pipeline on a four-row register matrix, and the RTL keeps no more state than the
       function needs (two SIGMA values instead of one per tone, the matrix at 15 and 13 bits,
       shorter queues). The partition places at 61.6% of its core. A tone is now factored in
       308 cycles instead of the plan's 64, so a refresh of 32 tones takes about 9,900 cycles,
       which stays open.
     - Partition placement and floorplan check script (utilization); run records Partition
       area and Factor engine.
   * - R15
     - Each stage of a phase lane does three dependent micro-rotations in one cycle, and in
       vectoring each direction is the sign of the previous step's result, so a stage is three
       16-bit carry chains in series. The specification's own budget allows two a stage.
     - high
     - Kept, since the schedule that lets two units share a phase lane needs the lanes'
       latencies to add up to 13. Synthesis, placement and routing were run on the engine
       before it was adopted: the partition met setup by 0.31 ns after placement and 0.26 ns
       after the ECO stage, with the stages of three as the longest paths.
     - Partition flow at commit dffe084 (run record Factor engine rate); the partition's
       sign-off slack check.
   * - R16
     - Two engines of 184 adders and about 2,600 registers each do not fit a partition at 62%,
       and three pipes exceed the partition's area even at the requirements' own cell figures.
     - high
     - ``PIPES = 1`` is the design's setting, and the engine's rate meets the partition's
       detection and refresh at one pipe. The engine alone needs more than the area that 62%
       leaves, so the partition places at 90.5% of its rows, which stays open.
     - Partition placement and floorplan check (utilization); run record Factor engine rate.
   * - R17
     - The channel store's single port is oversubscribed at three pipes (63 accesses in 60
       cycles during a pilot symbol), and at two pipes an estimate write can delay an engine
       read by two cycles, which the engine's fixed schedule cannot absorb.
     - medium
     - At two and three pipes each engine takes a tone only in its own slot of a free-running
       30-cycle count, so the engines' read bursts never meet an estimate write together, and
       an assertion fails on a channel read refused twice.
     - Partition runs at ``PIPES = 2`` and 3, 10 of 10 each (run record Pipes per partition).
   * - R18
     - At two and three pipes the factor banks refuse engine writes for more than two cycles
       in a row while detect engines read the same bank, so the engine's three-word output
       queue can overflow and a bank would be flipped with a stale word.
     - medium
     - The first claim on a factor SRAM moves to the next engine every cycle, and the word
       queues hold 8 words at two pipes and 16 at three, sized by simulation (deepest seen 6
       and 13). An assertion fails on an overflowing queue. The store takes the oldest tone in
       an engine as the finished one, since a word could wait past the engine's next start.
     - Partition runs at ``PIPES = 2`` and 3 over six seeds, 120 of 120 (run record Pipes per
       partition). The depth at three pipes rests on simulation, not on a bound.
   * - R19
     - If each field of the diagonal word 11 were held once, the next tone's R(0,0) and R(1,1),
       which arrive before word 11 of a tone completes when tones start 60 cycles apart, would
       overwrite them.
     - medium
     - The factor output holds the diagonal's fields in two copies, one for tones of each
       parity, each field with an enable of its own, so two tones in the engine never share
       one.
     - Engine unit bench, 300 tones from the model with 32 starts back to back, bit-exact
       (run record Factor engine rate).
   * - R20
     - At one pipe a resynchronisation does not cancel refreshes that are queued but not
       started, so a tone could set factor valid from channel columns written before the
       restart and give decisions where the restart rule gives zeros.
     - medium
     - None needed: the store already empties its refresh queue on a restart and marks every
       tone in an engine as stale, including one handed out in the same cycle.
     - Partition case ``resync``, restarts 0 to 700 cycles after a pilot symbol at every
       rotation; it fails with either rule removed.
   * - R21
     - The refresh figures do not match the requirements or each other: the requirements give
       1,024 cycles at two pipes, and at one pipe the specification's 2,040 cycles leave 8 of
       the 2,048.
     - low
     - The bound is the next pilot symbol, 2,304 cycles after the last. The engine's unit bench
       measures 2,043 cycles from the first of 32 back-to-back starts to the last tone's end.
     - Engine unit bench (``factor_refresh_cycles``).
