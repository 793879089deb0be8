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
