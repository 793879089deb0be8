RTL freeze
==========

The RTL is frozen at commit d3de2e0, the last change to ``rtl/``: in test mode the partitions take
the reset pin's level, because the top's scan shift simulation failed on all sixteen partition
chains while the registers holding the partition resets were shifted. Later RTL changes need a
reason from a report, a review or a failing test, and are listed here.

Size at freeze
--------------

Cells and areas are from synthesis at the slow corner (the partition at medium effort, the top at
high effort) and from the floorplan check after placement, at commit 17d6972.

.. list-table::
   :header-rows: 1

   * - Figure
     - detect_partition
     - bullace_mrx (own logic)
   * - Cells after synthesis
     - 25,525
     - 30,483
   * - Registers
     - 3,717 scan registers
     - 8,480, of which 4,132 plain registers in shift segments
   * - Cell area after synthesis
     - 383,874 um2
     - 622,524 um2
   * - SRAMs
     - 5 of 70,850 um2 (1P 256x48)
     - 6 of 96,267 um2 (2P 256x32)
   * - Cell area after placement, over the rows outside the SRAMs and their halos
     - 455,247 of 772,052 um2 (59.0%)
     - 769,162 of 1,090,486 um2 (70.5%)

Outline
-------

The four partitions stand in one column, so the die's height is four partitions of 507.5 um, the
three channels (10, 30 and 10 um) and the two 40 um margins of the power ring, 2,160 um. A 3:2 die
is then 3,240 um wide, 7.0 mm2, the specification's ceiling. At 62% a partition would need
734,270 um2 of rows, 37,800 um2 less than it has, which is 74 um of its width. That width goes to
the top's logic region, which holds its cells at 70.5% rather than the plan's 62%, so the outline
stays at 3,240 x 2,160 um with partitions of 2,340 x 507.5 um.

Changes after the freeze
------------------------

The RTL changed after the freeze where a test or a function target failed, each change for the
reason given.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - e374ad2
     - With two or three pipes the factor store places the words of a detect engine's first eight
       read steps in one SRAM of the bank and the rest in the other, and data starts are at least
       8 cycles apart. One pipe is unchanged, and its synthesized netlist is the same.
     - The partition's own workload failed at ``PIPES`` = 3 (and 2), where the detect engines'
       reads met on one SRAM, and the sizing parameter's range is 1 to 3 (run record Pipes per
       partition).
   * - 96aaa5b
     - The result merge and each partition take the core reset through a synchronizer that asserts
       at once and releases on two edges of the local clock.
     - Gate-level simulation from all-ones and random starts failed: ``result_valid`` was high
       into the third cycle of a core reset, and no port may offer or accept a transfer while the
       logic behind it is in reset.
   * - f52f2be, with e82af6f, e56d86d, 960b1f2 and 1f15dff
     - The factor engine is a systolic array of four column units and six CORDIC pipelines that
       starts a tone every 60 cycles, and the factor store writes each factor word to the oldest
       tone in the engine that lacks it. The partition takes 90.5% of its rows after placement.
     - A pipe factored a tone in 308 cycles where the statement of work (Function) asks for 64, so
       a refresh took about 9,900 cycles and detection used factors up to six pilot symbols old
       (run records Factor engine, Partition area and Factor engine rate).
   * - f64e7a0 and d7777e1
     - With two or three pipes the factor store hands each factor engine a tone only in its own
       slot of every 30 cycles, the first claim on a factor SRAM rotates between the engines, and
       the factor word queue holds 8 words at two pipes and 16 at three. Assertions fail on a lost
       channel read, a full word queue and a fifth tone in one engine. At every setting the store
       takes a finished tone from its own list of the engine's tones.
     - With the systolic engine the partition's own workload failed at ``PIPES`` = 2 and 3: two
       engines' channel reads met with an estimate write and one was refused twice, and factor
       words overflowed the queue of three. With the deeper queue the engine's own tone at the end
       had moved on to its next tone. The sizing parameter's range is 1 to 3 (run record Pipes
       per partition).

   * - 3b8791d and 34367b1
     - The synchronized core reset reaches each region through a reset pipeline of five
       registers on the region's own clock branch, the same depth everywhere, with copies of the
       last stage for the FFT's SRAM stages, the corner turn's links and the merge queues. The
       merge's own synchronizer is gone. The FFT's register delay lines, stage data words and
       complex multiplier, and the merge's boundary words, have no reset.
     - The top's stage margins (the margin check of the sign-off run at commit 22713cc) lose
       2.798 ns at the 99th percentile after placement, largest at the core reset's recovery
       pins, and the release 1.1 review of the reset distribution (specification, Clocks,
       resets and test).

Reset at the result port (commit 96aaa5b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gate-level simulation of the top failed every run from all-ones and random start states, in the
whole sign-off run at commit 7af6490 and again on a synthesized netlist of the RTL at commit
543363f, run with the current benches:

.. code-block:: text

   synth/test=workload fail fails from ones: BENCH FAIL: 1 errors, after: ERROR cycle 3 test
   workload: result_valid high during core reset
   synth/test=resets fail fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors, after:
   ERROR cycle 6459 test resets: result_valid high during core reset

The result merge sampled the synchronized core reset through two registers of its own, so its
reset acted on the fourth edge after ``rst_n`` fell, two edges after the rest of the core, and
``result_valid`` stayed high into the third cycle of the reset. No port may offer or accept a
transfer while the logic behind it is in reset. The partitions did the same behind their own
``rst_n``, where ``tone_ready`` and ``result_valid`` stayed high for two edges after the pin
fell. The RTL benches did not see either, because they start from cleared registers and none of
their resets came while a port offered a transfer.

The merge and each partition now take the reset through ``reset_sync`` with asynchronous
assertion. The reset clears the synchronizer's two registers at once, and the merge's or
partition's registers with them, and the release takes two edges of the local clock. The
release edges are unchanged (merge after the fourth edge after ``rst_n`` rises, partitions
after the fifth). In test mode both still take the reset pin's level, so the scan shift is as
before. The top's resets case now holds ``result_ready`` low across a core reset, and the
partition's reset case adds a reset while a word waits and ``tone_ready`` is high. With the
earlier RTL those two runs fail on the RTL (``result_valid high during core reset`` in cycles 3
and 4, and ``result_valid high during reset`` with ``tone_ready high during reset``), and the
partition bench now checks its ports in every cycle in which ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 543363f
     - RTL of 96aaa5b
   * - Top gate-level simulation, synthesized netlist, from seeds 1 to 3 and all ones
     - 0 of 9 runs pass
     - 9 of 9
   * - Partition gate-level simulation, synthesized netlist, from seeds 1 to 3 and all ones
     - not run
     - 9 of 9
   * - Top bench on the RTL
     - 8 of 9 (resets fails)
     - 9 of 9, 575 cycles a symbol
   * - Partition bench on the RTL
     - 8 of 9 (reset fails)
     - 9 of 9, latency 36 cycles, 14 cycles a tone
   * - Partition bench at ``PIPES = 1``, own workload
     - not run
     - 7 of 7
   * - Four-state reset simulation of the top
     - not run
     - pass
   * - Cells after synthesis, top and partition
     - 30,483 and 25,525
     - 30,618 and 25,557

The benches of both columns are those of commit b7fb3cf, and the partition's bench and
gate-level runs gave the same figures again with the bench of commit ee75725. The top's unit
smoke bench fails its normal, stall and gaps runs alike on both RTL versions (zero words from
symbol 17, tone 37 on).

A first draw of the partition's mutants on this RTL left one new survivor, the partition's first
synchronizer stage without its reset, which releases the partition one edge early. The bench
now also fails when ``tone_ready`` is high before the third edge with ``rst_n`` high, and with
that mutant written into the RTL every partition run fails at its first reset. The next draw
(``signoff run --only bench,mutants`` at commit ee75725) caught 24 of 30, and 16 of 20 in
control logic, with the same survivors as the open item of the partition's mutants. The top's
draw at the same commit caught 23 of 30, and 16 of 20 in control logic, also with the survivors
of its open item.

The other ports were checked for the same fault. The sample port's pin registers are cleared
with the rest of the core on the second edge. The AXI port is cleared on the second edge of
``axi_aclk`` after ``axi_aresetn`` falls, as the interface specification states, and its clock
is stopped during a core reset, so it takes no transfer then. The corner turn's ``tone_valid``
is cleared on the second edge of a core reset with the rest of the core.

The core reset wire to the merge now ends at the two synchronizer registers' reset pins
instead of a data pin, and is timed as a recovery and removal check within ``clk`` by the
existing constraints, with no exception. On the routed top at commit 543363f (slow corner,
extracted parasitics) the same wire took 3.99 ns from the core synchronizer's output to the old
data pin, with 1.69 ns of setup slack and 3.69 ns of hold slack. At the partition the recovery check from ``rst_n`` on the
synthesized netlist has 2.88 ns of slack and removal 0.16 ns, against the boundary budget.

Not checked yet: gate-level simulation of the routed netlists (no layout of this RTL has been
built), the scan shift simulation and the equivalence check, whose scripts take the routed
netlists with their stitched chains, and the mutants and coverage of both levels.

Reset pipeline (commits 3b8791d and 34367b1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margin check of the sign-off run of the merge strip and lockup layouts (``make signoff`` at
commit 22713cc) lost 2.798 ns at the 99th percentile of the worst 1,000 endpoints between
placement and the routed extraction, against a margin of 0.20 ns, and the largest losses were
at the recovery checks of the core reset's ``RESET_B`` pins. The synchronized core reset left
``u_core_reset_sync`` at the southwest corner for 7,728 clear pins across the die, the result
merge's own synchronizer 3 mm away among them, and repair rebuilt its buffer trees of 1 to 3 mm
after placement had timed them. The release 1.1 review added two failing cases: clearing the
divider or the AXI side's status copies at once would cut a high phase of ``axi_aclk`` to a
runt and tear a read, and routing the raw or synchronized reset to distant stages keeps the
long one-load nets whose drivers repair sizes down.

The core reset keeps its sampled assertion. Each region takes the synchronizer's output
through its own ``reset_pipeline`` of five plain registers on its loads' clock branch, so both
edges pass through the same depth and every region enters and leaves reset on the seventh edge
after ``rst_n`` changes. The first stage sits beside the synchronizer and the other four are
meant to be placed about a millimetre apart on the line to the region, since the merge queues
lie 3.3 to 4.9 mm of Manhattan distance away. In test mode every stage passes its input on, as
the partitions' reset did before. The divider's own synchronizer samples the AXI region's copy
and stands outside the clock and reset logic, so that it can be placed with the divider under
the AXI pins rather than at the southwest corner. The specification (Clocks, resets and test)
lists the pipelines and their copies, and the interface specification (Resets) the new edges.

.. list-table::
   :header-rows: 1

   * - Region
     - Reset pins, RTL of 56e1469
     - Reset pins, RTL of 34367b1, per net
   * - FFT
     - 5,358
     - 325 and 267 (SRAM stages)
   * - Corner turn
     - 1,981
     - 910 (the rest and link 1), 357, 357 and 357 (links 0, 2 and 3)
   * - Sample input
     - 267
     - 267
   * - AXI side's core copies and divider
     - 116 and 1
     - 116 and 1
   * - Result merge
     - 648 behind its own synchronizer
     - 227 (the rest and queue 1), 86, 86 and 88 (queues 0, 2 and 3)
   * - Partition ``rst_n`` pins
     - 4 registers
     - 4 pins, one net each
   * - Largest net
     - 7,728 pins
     - 910 pins

The pins are counted on the synthesized netlists of both commits (slow corner, high effort),
each traced back through buffers to the register that drives it. Not counting the registers
that carry the reset itself, the clear pins of the core fall from 8,371 to 3,444. Every stage
drives at most eight loads, but the synchronizer, which drives the first stage and test bypass
of nine pipelines beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 56e1469
     - RTL of 34367b1
   * - Top bench on the RTL
     - 12 of 12, 575 cycles a symbol
     - 12 of 12, 575 cycles a symbol
   * - Top gate-level simulation, synthesized netlist, seeds 1 to 3 and all ones
     - 12 of 12 runs in the sign-off run at 22713cc
     - 12 of 12 runs
   * - Four-state reset simulation of the top
     - pass
     - pass, with every region's reset checked cycle by cycle
   * - Coverage, lines and branches
     - pass
     - pass, 67 of 67 items
   * - Top mutants
     - 25 of 30, control 15 of 20 (sign-off run at 22713cc)
     - 25 of 30, control 15 of 20, the same survivors
   * - Synthesized netlist against the RTL
     - equivalent
     - equivalent
   * - Cells after synthesis
     - 31,064
     - 30,658
   * - Worst setup slack after synthesis
     - -1.045 ns
     - -1.276 ns, in the FFT's second complex multiplier

The bench, gate-level, coverage and mutant figures of the new RTL come from ``signoff run
--only design,bench``, ``--only gatesim``, ``--only coverage`` and ``--only mutants`` with the
bench of commit 30a3837, and the
equivalence from the project's equivalence script on the synthesized netlist with its scan
outputs taken off, as on a routed netlist. The bench was seen to fail with every pipeline a
stage shorter or longer than it expects (on the start of ``axi_aclk``), with the merge's
pipeline alone a stage shorter (``result_valid fell before the word was taken``) or longer
(``result_valid high during core reset``), and with the sample input's test-mode bypass held
inactive (``read of 024: 6, expected 0``), a survivor of the first mutant draw on this RTL. The
reset check was seen to fail with one partition's pipeline a stage longer.
The worst slack after synthesis moved on the multiplier's product registers, which lost their
reset and are mapped again. The flow's later stages are to show whether it holds.

The first whole build of this RTL (``make signoff`` at commit ``c2b95e3``) failed the clock tree
check with 3.001 ns of skew against 0.8 ns: the pipelines of the FFT and of the partitions ran on
``clk`` itself, so the tree left their registers on the root's net, where the clock arrives at
0.31 ns against about 2.8 ns at every other register. Those five pipelines were moved to the core
clock, one gate from ``clk`` like the FFT's and the partitions' own registers, with no change in
any cycle count. The bench and the reset check passed again on that RTL. The layout, sign-off and
release figures of the final RTL are in the run record Release 1.1.
