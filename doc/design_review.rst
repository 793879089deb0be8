Bullace-MRX design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan,
and again later by a second reading of both. Each row gives a case that fails in the plan as
first written, its severity, the change made or the reason for none, and the test or run that
shows the case closed. Rows R1 to R7 come from the first review, R8 to R13 from the second, and
R14 from the first placement of the full partition. Rows R15 to R21 come from a review of the
factor engine of four column units (specification, Factor engine) by a reader who had only the
requirements and the changed specification. Rows R22 to R31 come from a review of the partition
floorplan (specification, Floorplan) by a reader who had only the requirements and the changed
specification. Rows R32 to R38 come from a review of the reset pipeline and the layout changes of
release 1.1 (specification, Clocks and resets and Floorplan, and interface, Resets) by a reader
who had only the requirements and the changed specification. Rows R39 to R42 come from a review
of the release 1.1 work order before design work, by a reader who had the requirements, the
plan, the work order and the design as it then stood.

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
   * - R22
     - The Area section sizes the partition for 24,700 cells, the requirements' figure for two
       pipes, but ``PIPES`` = 1 is the delivered setting, which the requirements put at 13,000
       cells. At 20 um2 a cell that is 0.26 mm2, 33% of the 0.797 mm2 outside the SRAMs and
       their halos, against the 62% target.
     - high
     - No fix. The case does not arise as computed, because the partition at one pipe
       synthesizes to 40,407 cells with 715,450 um2 of cell area and places at 90.0% of its
       rows, so the target fails the other way (R14, R16) and stays open. The Area section still
       derives the outline from 24,700 cells of 20 um2.
     - Floorplan check script (utilization), which fails in the release run (run record Release
       run).
   * - R23
     - The Floorplan lets only the clock, reset, scan enable and scan chain cross a channel. The
       result merge also takes ``queue_push`` and the 8-bit ``queue_number`` from the corner
       turn, which queues each data symbol's number at the start of its dispatch, and
       ``test_mode`` for its reset synchronizer. The partitions fill the core from y = 40 to
       2120 um, so these ten wires can reach the merge only through a channel.
     - medium
     - The wires pass the partitions through the channel between partitions 1 and 2 on repeaters
       of their own, and the top routes them without violation and meets setup and hold. The
       specification (Floorplan) now names every signal that crosses that channel and says that
       none crosses the other two.
     - Top bench back-pressure run, which checks the symbol numbers (R10). Release run, top
       detailed routing clean, setup +0.346 ns and hold +0.096 ns.
   * - R24
     - The branch of clock, reset and scan to the result merge is given as 2.4 mm from the
       southwest corner. Through the channel at y = 1065 to 1095 um it runs about 3.1 mm east
       and 1.0 mm north to the merge, and up to 1.0 mm more along the strip, about 5 mm in all.
       It is the longest clock path of the design but is counted in the top trunk's 2.2 ns, and
       the merge's registers share only the root with the partition result registers that they
       capture from.
     - medium
     - The top's own clock script builds the branch as a trunk of buffers at most 700 um apart
       up the band west of the east SRAM column and through the channel, then a binary tree of
       16 taps down the merge strip with leaf buffers of its own, padded to the latest branch.
       At the tree stage the merge lands at 2.875 to 2.892 ns against 2.812 to 2.906 ns for the
       top's core registers (run record Top clock tree). The specification (Floorplan) now gives
       the branch's route and length of about 5 mm and the way it is built.
     - Clock tree check over both levels in the release run, insertion 2.872 ns and skew
       0.607 ns, and flat timing of both levels in the same run.
   * - R25
     - The partition's clock pin is at the middle of its west edge, and its deepest sinks, the
       clock pins of the bank SRAMs at the east end, lie about 2.4 mm of route away. Partition
       3's pin lies about 2.6 mm from the die's clock pin and gets 2.2 ns of trunk, yet the
       partition gets 1.8 ns for a run of the same length and all its leaf levels. At 2.4 ns
       the insertion would be 4.6 ns, leaving 0.5 ns to the limit instead of 1.1 ns.
     - low
     - None needed. With the partitions' own trees taken from their slow view, the partitions'
       branch lands at 2.702 to 2.888 ns at the tree stage (run record Top clock tree), well
       inside both budgets.
     - Clock tree check over both levels in the release run (insertion 2.872 ns, skew
       0.607 ns).
   * - R26
     - The Floorplan crosses the SRAMs' Metal4 supply pins with Metal5 straps, as if for both
       levels. The pins run north to south in R0, so in the top's SRAMs, which stand on their
       side, they run east to west, parallel to Metal5. Vertical Metal5 straps over the top's
       SRAM columns would cut the Metal5 tracks on which every wire between logic columns, and
       to partitions 0 to 2, crosses the SRAMs.
     - medium
     - The top's grid crosses its SRAMs' Metal4 pins with TopMetal1 straps 2 um wide at a 20 um
       pitch, with vias through Metal5, and leaves Metal5 to the wires. The partition keeps
       Metal5 straps over its unturned SRAMs. The specification (Floorplan) now gives the straps
       of each level apart.
     - Sign-off grid, IR drop (top 0.120% on VDD and 0.193% on VSS), DRC and LVS of the top in
       the release run.
   * - R27
     - Tone input and estimation sit under the east end of the channel SRAM, about 1.3 mm from
       the west edge that holds every tone, configuration and ready pin, so about 80 wires
       cross the factor engine, which holds over half of the cell area. The specification gives
       no size for the partition's SRAMs, so the band between the banks, which carries the
       detect engine and every east-west wire of the east part, cannot be checked from it.
     - low
     - No change. Held to a strip at the west edge, tone input and estimation gave more nets
       over 200 um at global routing (1,236 against 1,159), and with the channel SRAM beside
       that strip the global routes were 5 to 7% longer over three seeds. In the adopted layout
       80% of the input stage's area lies between x = 1,058 and 1,349 um (run record Partition
       floorplan). The SRAM is 596.48 x 118.78 um, which leaves about 240 um between the bank
       halos. The specification still gives no size.
     - Run record Partition floorplan (trials and seeds). Partition sign-off in the release
       run, port skew 0.025 ns.
   * - R28
     - The corner turn's east SRAM column covers y = 115 to 1521 um beside the partitions, so
       the west edges of partitions 0 to 2 face it for all but 75, 0 and 82 um, and their pins
       lie behind it. Their tone, configuration, scan and ready wires, about 90 a partition, and
       three of the four partition clock pins are reached across the macro, its halos and the
       gap, about 165 um without a buffer, while partition 3's pins face open logic.
     - low
     - No fix. The partitions' clock trunk runs up the band west of the column to the channel's
       height and ends in an H of equal arms to a tap level with each pin. The top's detailed
       routing is clean, but its global routing ends over capacity beside the corner turn's
       SRAM columns, and its stage margins, whose losses lie at the core reset's recovery and
       the corner turn's partition links, are not met. Both stay open.
     - Release run, top port skew 0.183 ns and flat timing met. Open items in the README.
   * - R29
     - The top region's 0.952 mm2 outside the SRAMs counts halos of 5 um, where the partition
       counts 10 um. With 10 um it is 0.900 mm2, 0.558 mm2 of cells at 62%, and the margin over
       the requirements' 26,000 cells of 20 um2 falls from 13% to 7%.
     - low
     - No fix. The measured top is far beyond either figure, 31,054 cells after synthesis, and
       its region places at 70.0% against the plan's 62%, which stays open. The Area section's
       figure is unchanged.
     - Release run. Top region utilization in the README's targets and open items.
   * - R30
     - The result merge is a strip 40 um wide and 2080 um high beside the ring. It gathers four
       42-bit partition words, from result pins spread over about 1.7 mm of its height, into
       one output register. At a cut near mid height up to about 84 vertical wires, with the
       clock, reset, scan and symbol number, share roughly 170 vertical tracks on Metal2,
       Metal4 and TopMetal1 with the strip's own pin access and straps.
     - low
     - The strip is cut into a fence for each partition's queue beside that partition's result
       pins and one for the turn and skid buffer beside the result port, at y = 960 to 1200 um.
       As one fence, the placer had spread each queue over the strip's whole height. Global
       routing still ends over capacity in the middle fence and beside the corner turn's SRAM
       columns, which stays open (run record Top routing, section Result merge strip).
     - Top detailed routing without violation. Global-route overflow in the run records.
   * - R31
     - The FFT's SRAM column covers y = 115 to 1521 um of the west edge, and the specification
       does not say where on that edge the 51 sample pins stand. A pin behind the column cannot
       have its register beside it, since the macro and its halo reach 187 um from the die
       edge.
     - low
     - None needed. The sample pins stand at y = 300 to 480 um, behind the FFT's first SRAM,
       with their buffers and registers east of it, and the sample inputs meet their 2.7 ns
       budget at every corner.
     - Top sign-off in the release run (port budgets, setup +0.346 ns, hold +0.096 ns) and flat
       timing of both levels.
   * - R32
     - The rule for leaving test mode asks only for ``rst_n`` low. With ``axi_aresetn`` high,
       which the rule allows, the configuration registers, the AXI slave's handshake registers
       and the AXI reset synchronizer keep the last values shifted in, since ``rst_n`` does not
       reach them. When ``axi_aclk`` restarts on release edge 10 the slave can raise ``bvalid``
       or ``rvalid`` for a transfer that the master never made, and the first pilot symbol loads
       ``SIGMA``, ``GAIN``, ``LEVEL`` and ``DETECT_ENABLE`` from scan data. The rule gives no
       phase of ``clk`` either, and ``test_mode`` falling just after a rising edge of ``clk``
       cuts that high phase short on the AXI registers, whose mux then moves to the stopped
       divider.
     - medium
     - The interface (Resets) now lets ``test_mode`` fall only while ``clk`` is low and both resets
       are low, after at least two rising edges of ``clk`` with both resets and ``scan_en`` low,
       and has both resets released as after power-on. With one edge the core synchronizer's second
       register could still hold a shifted value, which the first stages would take at the next
       edge. The design is unchanged.
     - Top bench run ``sweep``, which leaves test mode in each phase of the divider, with ``clk``
       low and both resets low for two edges, and checks the AXI clock in test mode and every
       register read and result word after it.
   * - R33
     - The table puts ``u_reset_fft`` on ``clk``, while the FFT has a clock gate of its own and
       each pipeline is said to run on its loads' branch. The specification gives neither the
       gate's enable nor whether the FFT's registers clear on a clock edge. If the gate opens
       only on a push and the clear is synchronous, a core reset of 16 cycles with
       ``sample_valid`` low and no flush running clears none of the gated registers. The FFT's
       stage and frame counts then keep their values from before the reset, and the first
       symbol after framing starts meets the butterflies at the wrong positions of their
       blocks, so its bins are wrong.
     - medium
     - None needed. The FFT's registers that have a reset clear without a clock edge, and the FFT's
       clock gate is enabled while its reset is low, so a core reset clears them with the stream
       stopped. The specification (Clocks and resets) now says so. ``u_reset_fft`` was later moved
       from ``clk`` to the core clock with the partitions' pipelines, since on ``clk`` its
       registers took the clock at the root of the tree (clock tree check of the first release 1.1
       build).
     - Top bench runs ``poweron``, ``poweron_axi`` and ``shadow`` from a random start state, whose
       first core reset comes with ``sample_valid`` low, and the core resets of run ``sweep`` with
       the stream stopped, each followed by bit-exact results. The sign-off command's gate-level
       simulation from every start state.
   * - R34
     - The partition gives a wide-spacing rule to the nets that are over 200 um on the first
       global routes, so that the estimate and the extraction see the same free neighbour
       tracks, but no section of the specification states the rule. The requirement on nets
       over 200 um applies to the final database. A net that first routes at 180 um and passes
       200 um later, through a detour in detailed routing or a cell that a later repair moves,
       has no rule, is routed with neighbours on both sides and is extracted with more coupling
       than its estimate. A ruled wire needs about twice the tracks of a plain one, on Metal1 to
       Metal5 with the grid on Metal5, so the detours that the rule causes add such nets.
     - medium
     - The specification (Floorplan) states the rule: twice the spacing on every layer for every
       net whose first global route is over 200 um, with the partition routed again. The rule is
       not given again after later steps. No fix for that, because the correlation check takes
       every net over 200 um on the global routes or the routed layout, ruled or not, so a net that
       grows past 200 um later is held to the same bounds, as the specification now says. The check
       does not report ruled and unruled nets apart.
     - ``make check-rc-detect_partition`` on the partition's layout (run record Layer RC
       correlation, section Rules for long nets).
   * - R35
     - Two other layout changes appear nowhere in the specification. These are the repeaters
       along the corner turn's links to the partitions and along the partitions' scan outputs,
       which later sizing may not change, and the designed latency of each clock branch that
       placement is given before the tree is built. The repeaters cannot be checked against the
       interface's rule that only buffers stand between a partition pin and its register, with
       half the period on each side. The Clocking and port timing section gives latencies only
       for the partition pins (2.2 ns), inside a partition (1.8 ns) and the top's registers
       (about 4.0 ns). None is given for the merge, divider, AXI mux or clock gate branches, nor
       for the reset stages that run on the merge branch at the southwest corner, 3.3 to 4.9 mm
       from the merge's own registers.
     - low
     - The specification (Floorplan) now names the nets that carry repeaters (the partitions'
       ``tone_*``, ``cfg_*``, ``scan_in*`` and ``scan_out*`` pins), their cell (``sg13g2_buf_4``),
       their spacing (at most 400 um) and why later repairs may not size them, and says that only
       buffers stand between a partition pin and its register, so each side keeps its half period.
       It gives the arrivals that placement takes, read off the routed layout of commit
       ``22713cc``: 1.34 to 2.00 ns for the FFT's clock gates and 2.73 ns for the partitions'
       registers against 2.78 ns for the top's registers. The FFT's registers, the merge and the
       rest of the top lie within 0.1 ns of each other and take none. The Clocking and port timing
       section is unchanged.
     - Run record Stage margins by design (run 6: 176 repeaters on 108 partition nets, slack and
       electrical checks passed). The partition port budgets in the sign-off command's slack check.
   * - R36
     - The core synchronizer feeds the first stage of nine pipelines, five regions and four
       partitions. A stage takes its input at its data pin and at its test-mode bypass, which
       is how four copies give a stage eight loads, so the synchronizer's net has 18 pins. The
       specification limits only the stages to eight loads and says that the synchronizer drives
       its local loads directly.
     - low
     - The stages are placed evenly from the synchronizer to each region, so the synchronizer's net
       is not local. It has 18 loads (the data pin and test-mode bypass of nine first stages), and
       placement's repair buffers it like every net over the library's fan-out limit. The
       specification (Clocks and resets) now says so in place of local loads.
     - The sign-off command's electrical check (slew, capacitance and fan-out) at the top, on the
       layout of run record Release 1.1.
   * - R37
     - After power-on with both resets low, the interface defines the outputs only from edge 7
       of the first core reset. The divider is unknown until then and may stay stopped, so the
       AXI reset synchronizer need not sample ``axi_aresetn`` before the AXI clock stops.
       ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are then unknown until
       the AXI reset takes effect on the second rising edge of ``axi_aclk`` after it restarts,
       release edge 12 at the earliest, and the AXI domain may never be reset if one system
       reset drives both pins.
     - low
     - The interface (Resets) now says that the AXI port's outputs are defined only once an AXI
       reset has taken effect after the first core reset ends, and that ``axi_aresetn`` is never
       released together with ``rst_n`` but stays low for its minimum length after the core leaves
       reset. The integration notes already release ``rst_n`` first at power-on.
     - Four-state reset simulation of the top, which holds ``axi_aresetn`` low through the first
       core reset and judges the AXI outputs from the third rising edge of ``axi_aclk`` after it.
       Every top bench run, which starts with both resets low and checks the AXI outputs from the
       second edge of ``axi_aclk`` after the core reset ends.
   * - R38
     - The partition port table says that the top holds a partition's ``rst_n`` low for at least
       16 cycles. A 16-cycle ``rst_n`` that falls just before a rising edge of ``clk`` can be
       sampled high at that edge by the first synchronizer register, and it is sampled high at
       the edge just after it rises, so the core, and with it each partition pin, can be low for
       15 cycles.
     - low
     - The interface (Partition ports) now says that the top holds a partition's ``rst_n`` low for
       at least 15 cycles, and the specification (Clocks and resets) that every region sees a core
       reset of 16 cycles at least 15 cycles long. Both meet the partition's own minimum of 14.
     - Partition bench run ``reset`` (resets of 14 cycles, also from a random start state). RTL
       simulation does not model the sample at the edge, so the top's side of the case rests on the
       synchronizer's structure alone.
   * - R39
     - A register on the links from the corner turn to the partitions would break the tone
       handshake or the symbol rate. ``tone_link`` counts a beat as taken from ``tone_ready`` in
       the cycle in which it drives the beat, so a register on the forward wires alone loses or
       repeats a beat when ``tone_ready`` changes in that cycle. Registers in both directions hold
       back the first beat of every tone by about six cycles against ``FIRST_LEAD``, about 22
       cycles a tone and 700 a symbol at ``PIPES`` = 1, so symbols are dropped at the sustained
       rate while the 40-cycle latency still passes.
     - high
     - None needed. No register is added on a link. The links carry only repeaters and designed
       buffers, kept from sizing, so the link's cycle timing is unchanged (specification,
       Floorplan).
     - Top bench run ``workload`` at ``PIPES`` = 1 with sustained data: ``symbol_cycles`` 575
       (sign-off bench at commit ``c217231``) against the 576 cycles of the symbol rate,
       ``BUSY_DROPS`` read as 0, and every result word checked in its exact cycle. The same
       word-cycle check holds in every run whose symbols come back to back.
   * - R40
     - If the core reset asserted without waiting for an edge, ``rst_n`` falling about 1 ns after
       the edge that raised the AXI clock would clear the divider at once and cut that high phase
       to a runt, and the status copies read over AXI and the result port's registers would clear
       in mid-cycle in a domain that is not in reset.
     - high
     - None needed. The core reset is still sampled by its synchronizer and reaches every region
       through register stages of one depth, so it asserts and releases on the same edge of ``clk``
       everywhere, and the divider is cleared on a clock edge (specification, Clocks and resets).
     - Top bench run ``sweep``: the core reset alone, the AXI reset alone and both, asserted in
       each cycle of a write and a read that cross between the clocks, and a core reset that acts
       in each cycle around the first two result groups of a data symbol. Run ``shadow`` around the
       shadow load. The four-state reset simulation, which checks every region's reset edge by
       edge. The sign-off command's gate-level simulation from every start state.
   * - R41
     - Taking ``rst_n`` raw to each stage would add about ten endpoints under the reset's maximum
       delay and crossings that the sign-off configuration does not list. Clearing each stage from
       the one before over 2 to 3 mm would keep one-load nets like those whose drivers repair had
       sized down.
     - high
     - Every stage samples the one before on ``clk``, and no stage takes ``rst_n`` other than
       through its test-mode bypass, so the only crossings are still the two synchronizers. The
       core's copies on the AXI side have a pipeline of their own (``u_reset_axi``). The layout
       places each pipeline's stages evenly along the way from the core synchronizer to its region,
       about a millimetre apart, with each bypass beside its register and the line to the result
       merge through the channel between partitions 1 and 2 on the channel's repeaters.
     - Stage placement in the layout of run record Release 1.1, and the sign-off command's crossing
       check on that layout.
   * - R42
     - With the reset and the links fixed, other endpoints would take their place beyond the stage
       margins: the partitions' scan outputs, about 2 mm long and timed in the functional mode too,
       the offsets between clock branches (about 0.8 ns for the merge and 0.44 ns for the FFT), and
       stages that drive thousands of clear pins through repaired trees.
     - high
     - The worst 1,000 endpoints of the reference layout are ranked by loss and cause. The scan
       nets carry designed repeaters, each reset pipeline runs on its loads' clock branch and ends
       in copies that each stand in the middle of their own share, and placement takes the designed
       arrival of every branch that differs from the top's registers (specification, Clocks and
       resets and Floorplan).
     - Run record Stage margin ranking, and the margin check at every stage of both levels.

Release 1.2 ECO review
----------------------

Release 1.2 lets software subtract from the drop and resynchronisation counters by a write, and
is built as an ECO of the release 1.1 top (interface, Counter subtraction, and specification,
Configuration). Rows E1 to E5 come from a review of that plan before design work, by a reader who
had the requirements, the plan and the design as built. The plan was changed as the rows give
before it was filed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan cleared a counter on a write. The AXI copy takes a counter on the core edge where
       the AXI clock falls, and a read accepted on the next AXI edge returns that copy. An
       increment on the copy's edge is in the counter but not in the copy, so a clear that
       software sends after that read drops it, and the count is neither returned nor kept.
     - high
     - A write subtracts the value written, stopping at 0, and software writes back the value
       that it has read. Increments and a subtraction on one core edge both apply (interface,
       Counter subtraction).
     - The ECO level's bench cases that aim a counter subtraction at the increment edges and at
       the copy's edge, with the values read adding up to the events at the ports.
   * - E2
     - The bench reads its cases by a path from the project's root, where it runs, so a patched
       copy of the bench would still read the release 1.1 cases, none of which writes a counter.
       Every run would pass without a subtraction, and the new branches would stay uncovered with
       their mutants alive.
     - high
     - The patched bench reads its cases from the patched copy, and the model and the case
       generator are patched with it. A case fails unless ``ID`` reads 0x4D525802.
     - The ECO level's bench, coverage and mutants in CI, with its list of uncovered lines read.
   * - E3
     - A resynchronisation counts its cut symbol in ``CUT_DROPS`` at once and the symbol drained
       from the FFT 34 core edges later, so a clear that lands between the two leaves the second
       count with no port event after the write. The plan gave no counting edge for any counter,
       so no testbench could aim a write at one.
     - medium
     - The subtraction keeps late counts. The interface (Counting edges) gives the core edge of
       every count relative to the sample that causes it.
     - The ECO level's bench cases that aim a subtraction at the first count of a cut, between
       the two counts of one cut and at the second.
   * - E4
     - The plan kept every start cell in place, but the ECO stage removes fillers, legalizes with
       nothing locked and resizes cells in a region at 72.7%, and the old counter and ``ID`` logic
       is swept, so the [frozen] placement check fails on removed and moved start cells.
     - medium
     - Unchanged cells are locked while the new ones are legalized, cells move only where they
       are resized, swept gates and the new registers' clock sinks are named as exceptions with
       their reasons, and hold is mended with inserted delay cells instead of a full repair round.
     - The ECO level's [frozen] check with its figures (cells added, removed, resized and moved,
       nets rerouted).
   * - E5
     - A sign-off configuration includes the locked limits of its own name, and only the two
       levels' limits were locked. The base top's configuration must stay so that make rebuilds
       its database, and CI, make release and the hand-off read only the base top's database.
     - medium
     - The ECO is the level ``bullace_mrx_eco1``, with locked limits of that name equal to the
       top's and its own rows in the sign-off record. CI, make release and make handoff run on it.
     - CI's lock and source checks of the ECO level, and the manifests of make handoff naming the
       ECO database.

Rows I1 to I10 come from a review of the changed interface by a reader who had only the
requirements and the interface document, made after the change was built. Three of them are
answered by rules for software in the interface (Counter subtraction). The others concern
behaviour that revision 0x01 already had or edges that the interface leaves unstated, and stay
open as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Software reads 7 from ``RESYNC_COUNT``, a core reset takes effect before its write of 7 is
       subtracted, and the counter then counts 1. The subtraction of 7 leaves 0, and the count is
       never read.
     - high
     - Software discards values read before a core reset and reads again before it writes
       (interface, Counter subtraction). The hardware has no stale flag; none was added in this
       ECO.
     - None in the bench; a rule for software.
   * - I2
     - The count of a drained symbol in ``CUT_DROPS`` on ``P + 36`` is 0 or 1 by whether the
       previous symbol had started to leave the FFT, which the ports do not show, and the clear's
       edge is not stated.
     - high
     - Not changed: revision 0x01 counts the same way. The interface's rule stands as written;
       open.
     - The bench cases that aim a take at both counts of one cut, where the drained count is
       known from the case's own timing.
   * - I3
     - A read accepted on release edge 10 after a core reset has no copy taken on the edge
       before it, and returns the last copy or the reset value by the reset's phase.
     - high
     - Not changed in this ECO; software reads again after a core reset before it writes
       (interface, Counter subtraction). Open for the AXI copies' reset.
     - None.
   * - I4
     - A read accepted on ``A`` or ``A + 2`` of a write to the same counter still holds the value
       that the write takes out, and writing it back takes the counts out twice.
     - medium
     - Software writes back only a value read after the previous write's response (interface,
       Counter subtraction).
     - The bench's reads on ``A - 2``, ``A``, ``A + 2`` and ``A + 4`` of a write, checked against
       the model.
   * - I5
     - The row for both resets low together does not agree with the AXI reset synchronizer's
       own row on the edge where the AXI reset acts.
     - medium
     - Not changed: release 1.1 behaviour; open.
     - The bench's reset sweep with both resets.
   * - I6
     - An AXI reset on ``A`` cancels the subtraction and one on ``A + 2`` does not, and the master
       sees the same handshake and no response in both.
     - medium
     - Software reads the counter again after an AXI reset that met a counter write (interface,
       Counter subtraction).
     - The bench's AXI reset sweep over each cycle of a counter write.
   * - I7
     - ``BUSY_DROPS`` depends on buffer state that the ports do not show, so the first dropped
       symbol cannot be predicted from the ports alone.
     - medium
     - Not changed: release 1.1 behaviour; open.
     - The back-pressure case, whose drops the bench counts at the ports.
   * - I8
     - A misplaced sync on the first sample of a data symbol has two readings for ``CUT_DROPS``
       and ``SYMBOL_COUNT``.
     - medium
     - Not changed: release 1.1 behaviour; open.
     - None.
   * - I9
     - After a core reset that meets a write on ``A`` or ``A + 1``, the interface gives the
       subtraction as release edges 8 to 10, a range rather than one edge.
     - low
     - Open; nothing at the ports depends on it, since the counter is 0 until release edge 11.
     - None.
   * - I10
     - The earliest edge on which the second of two back-to-back writes is accepted is not
       given, so a write aimed at a counting edge may land one AXI cycle later.
     - low
     - Open.
     - The bench's own timing of its writes, which waits for each response.

Faults after release 1.2
------------------------

Rows F1 to F4 are faults found in the design and its checks after release 1.2 was built. None
changes the delivered one-pipe logic or a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At three pipes, three factor engines that write the bank that data tones read every 8
       cycles need 0.3 words a cycle from each of its SRAMs, which have 0.25 free. The word
       queues grow without bound, and an engine is handed a fifth tone while the store still
       holds four for it.
     - high at ``PIPES`` = 3; none at 1
     - An admission hold at ``tone_input``, an engine gets no tone while its record is full,
       and queues of 32 words, all at two or three pipes (specification, Factor word bounds).
     - The partition cases ``factorwords`` and ``factorpaced`` in the pipes runs at 1, 2 and 3.
   * - F2
     - The partition's floorplan and scan step in CI was listed open for its utilization, so
       any other miss of that step would have landed as the same open row.
     - medium
     - Utilization is judged in a step of its own at both levels, and the floorplan step fails
       on every other miss.
     - Doctored reports and placements, each seen to fail.
   * - F3
     - The top's overflow step was listed open for the router's congestion warning, while the
       step also fails on gcells that need more than detailed routing can fill.
     - medium
     - The warning is judged in a step of its own; the real overflow stays listed as open with
       its figures.
     - Doctored routing logs, each seen to fail.
   * - F4
     - The four-state reset simulation ran on the release 1.1 sources only, so revision 0x02's
       counters never had the check.
     - medium
     - It also runs on the ECO level's patched sources, from ``make signoff`` and CI, and the
       counters' unknowns before the AXI reset are reported with their reason.
     - A patched copy without a counter's reset, seen to fail.
