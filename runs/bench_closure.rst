Bench closure
=============

Both sign-off benches failed on every run at the start of this work. Each cause was found by
logging the units' interfaces in a copy of the bench and comparing them with the reference model.
Figures are from `signoff run --only bench` at each level.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Runs passing after
   * - The partition's reset registers start at zero under the bench's random start state, so the
       reset gave no falling edge. Registers behind an engine's clock gate then kept their start
       state, and the factor engine's tone parity was wrong, so each refresh wrote the next tone's
       factors.
     - The engines' and the FFT's gates also open while the reset is asserted. The partition's
       other registers run from a free-running gate, like the top's.
     - partition 7 of 7
   * - The top's tone link showed a beat every other cycle, in step with a partition ready that
       falls every other cycle while a first beat waits, so a data tone took 28 cycles and two
       data symbols in eight were dropped as busy.
     - The link offers a first or refused beat only after it saw ready high. A partition starts
       a data tone once all four beats are in its queue (8 beats deep) and holds the
       configuration that came with the waiting first beat.
     - partition 7 of 7 (latency 36, 14 cycles per tone), top 6 of 7 (symbol_cycles 575)
   * - A resynchronisation at the first sample of a symbol slot cleared the FFT while the last
       released words of the symbol two back were still in its register pipeline.
     - The FFT is cleared 32 cycles after the resynchronisation (the specification's
       synchronisation section).
     - top 7 of 7
   * - The sign-off command's reading of the RTL kept only field 0 of every indexed part-select
       on the left of an assignment, so the benches failed on the RTL as that reading sees it.
     - Those writes go through loops of constant index.
     - partition mutants run; 23 of 30 caught

The workload's measurement window was set after the symbols were sent, so it opened at the
first cycle, and it ended at the symbol that leaves only with the stop flush. It now opens
before the symbols are sent and ends one symbol earlier, and reads 575 cycles a symbol against
the 576 of the goal.

Top mutants
-----------

The top's survivors were taken from `signoff run signoff/bullace_mrx.toml --only
lock,design,bench,mutants -j 5` at commit `8f8a6b7`, which caught 21 of 30 against 26, with 16
of 20 in control logic. The row in `signoff/pending` had given 22 from an earlier run. Each
survivor was then followed through the RTL to the pins and compared with what the specification
and the interface document fix.

Six survivors change no pin in specified operation: two lost resets of registers that the engine's
running clock loads in every cycle of the reset, the factor gate held open, the FFT's second
twiddle stage letting its gate close while a word waits in its product stage (pushes come in
pairs, so a neighbour always keeps the gate open), the channel-read mask marking its eight words
in another order, and the corner turn's choice between two complete banks, which never arise with
no dispatch running. The control survivor `newer_free` stuck at 0 is of the same kind, since the
bank written last is never free while its twin is busy. Two survivors change only timing that the
documents leave free. Without its reset the divider starts `axi_aclk` one AXI cycle sooner after
the core reset, and with `taken[3]` stuck at 1 the result merge takes partition 3's words later:

::

    workload       4,704 words at the same cycle, 672 one cycle later
    backpressure   2,917 at the same cycle, 302 one later, 493 from 4 to 20 later
    resets         4,932 at the same cycle, 704 one later

(a copy of the bench that printed each word's cycle, run on the mutants build; every word and
its order were unchanged). The last survivor lets a second first beat into a partition while one
waits. That shows only when a pilot tone waits on a refresh read of its own tone just as the
first tone of another pilot symbol, dispatched straight after it with another configuration,
arrives. It needs the factor engine's refresh timing, which the bench does not depend on.

The `sweep` run gained a case that enters test mode in mid-traffic and leaves it with both
resets low, once in each phase of the divider, checking that `axi_aclk` follows `clk` in test
mode and stays low through the reset that follows (Bullace-MRX interface, sections Top level ports and Resets).
It was seen to fail on a copy of the RTL with the AXI clock mux held on the divider. It was
meant for the lost reset of `axi_clock_high` but does not catch it: the mutant leaves the
register running through the reset, where the core reset clears it anyway.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, all modules
     - Caught, control
     - Top bench, seven runs
   * - before
     - `8f8a6b7`
     - 21 of 30
     - 16 of 20
     - 5.6 s
   * - after
     - `d0ad76d`
     - 21 of 30, same verdicts
     - 16 of 20
     - 4.6 s

The partition bench's seven runs take 0.6 s (`signoff run signoff/detect_partition.toml --only
bench`), so both benches take about 5.2 s together against the 40 s allowed. The limit of 26 is
not met, and the row stays in `signoff/pending` with each survivor's reason.

Survivor cases
--------------

After the partition's area changes the partition caught 23 of 30 mutants (control 15 of 20) and
the top 23 of 30 (control 16 of 20), with the top's branch coverage at 1,031 of 1,170 (88.1%).
Each survivor was followed to the pins again, and a case was written wherever a pin can show it.

The partition bench gained two runs. ``estimate`` runs two pilot sequences at ``GAIN`` 43 with
``LEVEL`` 179 and ``SIGMA`` 1 scaled to it, so that the channel estimates are about 86 per unit
gain and one LSB of the estimates changes the result word of about a third of the data tones. It
catches ``imag_low[6]`` held low, which the default ``GAIN`` of 0xF0 hides, since its low nibble
is zero. ``race`` keeps the factor engine busy with tone 0 while tone 1 waits in the refresh
queue, then sends a pilot tone of tone 1 with its beats two cycles apart, after a delay that steps
by one cycle from about 16 cycles before the refresh starts to 15 after. It catches the pilot
tone's wait for a refresh reading its own tone when that wait is held off: in two of the 32 steps
the refresh then reads rows 0 and 1 of column 3 from channel b and rows 2 and 3 from channel a,
and the data tone after it gives a layer 3 weight of 10, where channel a gives 9 and channel b 8.
The project's simulator gives the same two errors on a copy of the RTL with that compare held at
0.

The top bench gained two runs from the specification that no run reached. ``interferer`` puts a
sinusoid on tone 5 of one pilot symbol, at 45, 135, 225 and 315 degrees on the four streams, so
that both parts of that tone's channel estimate pass both limits and its R factor saturates high
and low. The run goes on to the next pilot symbol of rotation 2, so that seven data symbols use
those factors. ``abandon`` resynchronises with ``sample_frame``, then again 150 samples into the
next data symbol, while the restart pilot symbol is half written into the corner turn, which
carries the restart on. A copy of the bench that printed the corner turn's restart carry showed it
set. Neither catches a top survivor.

The survivors that the new cases leave were looked at again:

- The early first beat (``start_soon`` held true) lets a first beat in as soon as the tone
  before has started. A copy of the bench that printed the worst latency of every data tone,
  with beats sent 0 to 4 cycles apart, read:

  ::

      beat gap         0    1    2    3    4
      RTL             36   36   36   38   40
      mutant          39   39   39   39   40

  The mutant never passes the 40 cycles that the specification bounds, and no tighter figure
  is given for a tone that waits on its spacing.
- The pilot tail guard held off starts the refresh three cycles sooner after a pilot tone of
  its tone. In every ``race`` step where the pilot tone came first, the refresh's first
  channel read came at least four cycles after the pilot tone's last channel write, so it would
  still come one cycle after it.
- At the top, a second first beat into a partition needs room in the tone queue while a first
  beat waits. With one pipe the queue holds four beats and the waiting first beat is followed by
  its own three, so it is full until that first beat is taken. Copies of both benches that
  printed every cycle in which the mutant's ``tone_ready`` would differ printed none in any run.

All of the top's remaining uncovered branches but four are entries of the twiddle ROM that no
stage addresses: the stages select only the exponents n, 2n and 3n for n below 64, and the
generated table holds 0 to 189. They are left out of the top's coverage with that reason. The four
left are a ``CUT_DROPS`` carry past 65,535 drops, four symbols lost at once at the corner turn,
the last twiddle's negated real constant without a sixteenth or eighth turn, and the factor
engine's hold for a full factor queue, which one pipe never needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition mutants, all modules
     - 23 of 30
     - 24 of 30
   * - Partition mutants, control
     - 15 of 20
     - 16 of 20
   * - Top mutants, all modules
     - 23 of 30
     - 23 of 30
   * - Top mutants, control
     - 16 of 20
     - 16 of 20
   * - Top branches
     - 1,031 of 1,170 (88.1%)
     - 1,038 of 1,170 (88.7%), 1,038 of 1,042 (99.6%) with the ROM entries left out
   * - Partition bench
     - 7 runs, 0.4 s
     - 9 runs, 0.4 s
   * - Top bench
     - 7 runs, 2.9 s
     - 9 runs, 2.7 s

Before is ``signoff run --only bench,coverage,mutants -j 4`` at commit ``0cdac1d``. After is the
same at commit ``8af49db`` for the partition and ``f01e335`` for the top, and the times are the
command's RTL simulation time. Both levels stay under the 26 of 30 that the mutant check needs.

Every run of both benches was also run in the project's simulator. The top's ``resets`` run failed
there with 8 wrong data words, at the base commit too. The forked AXI reset read its length from
the sequencer's operand after the sequencer had moved on, so ``axi_aresetn`` stayed low to the end
and the ``LEVEL`` write after it was lost. Verilator had read the length at once. The bench now
takes the length as the fork starts, and every run passes in both simulators.
