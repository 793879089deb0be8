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
