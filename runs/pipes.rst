Pipes per partition
===================

The partition's sizing parameter ``PIPES`` may be set from 1 to 3. At commit ``543363f`` the
partition passed its own benches at 1, the design's setting, and failed them at 2 and 3. The
detect engines' reads of the factor banks met on one SRAM. The store then read the OR of the two
addresses, and both engines multiplied wrong words.

Symptom
-------

The smoke bench (``tests/unit/detect_partition/run.sh N``) counts every cycle in which two
detect engines read one SRAM, and checks every result word. The sign-off cases with the parameter
set (``tests/pipes/run.sh N``) check the result words only. At ``543363f``:

.. list-table::
   :header-rows: 1

   * - Run
     - PIPES = 1
     - PIPES = 2
     - PIPES = 3
   * - Smoke bench
     - pass
     - 1,508 errors, 1,172 cycles with two reads on one SRAM
     - 1,014 errors, 692 such cycles
   * - Sign-off cases
     - 9 of 9
     - 2 of 9 (realtime, race)
     - 2 of 9 (realtime, race)

::

    ERROR cycle 11236: detect reads of pipes 0 and 2 meet
    ERROR cycle 11246: result 33 is 30b2cd616d, expected 30b2cd616c (of 1)
    ERROR cycle 2667 test workload: data symbol 11 tone 0: 24d2ce0846, expected 0000000000 or a newer word

A tone without valid factors reads nothing, so the errors begin only once the first refresh has
completed.

Diagnosis
---------

A detect engine reads one factor word in each of its 16 steps except 2, 6, 10 and 14. The store
put word ``w`` of a tone in SRAM ``w[0]`` of the tone's bank, so steps 0 to 7 read SRAMs 1, 0,
(none), 1, 0, 0, (none), 1, and steps 8 to 15 repeated the pattern. ``tone_input`` kept data starts
``ceil(16 / PIPES)`` cycles apart to keep the reads apart, which it did not. A build of the
bench with a monitor that logged every start and every meeting showed:

- At two pipes the starts were 8 cycles apart (30 times in the workload case) or 9 (29 times).
  Eight steps apart, the two engines met in all six cycles in which both read, whenever their
  tones used the same bank. The first meeting was at cycle 3251, pipes 0 and 1 on tones 0 and 1.
- At three pipes the starts were 6 cycles apart. Engines 6 apart never met under that layout, but
  the first and the third, 12 apart, met twice a tone. Three engines also overlapped for four
  cycles, and in two of these all three read. Two single-port SRAMs cannot serve three reads in
  a cycle under any layout.

Meetings for each start offset of two engines on one bank, over the 12 reads of a tone:

.. list-table::
   :header-rows: 1

   * - Offset (cycles)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Word ``w`` in SRAM ``w[0]``
     - 3
     - 0
     - 4
     - 6
     - 2
     - 0
     - 3
     - 6
     - 1
     - 0
     - 2
     - 2
     - 0
     - 0
     - 1
   * - Steps 0 to 7 in SRAM 1
     - 6
     - 6
     - 6
     - 6
     - 2
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Fix
---

With more than one pipe the store places the six words that a detect engine reads in steps 0 to 7
in SRAM 1 and the other six in SRAM 0, and the factor writes use the same placement. Data starts
are at least 8 cycles apart at two and at three pipes. No three engines then overlap, and two
that overlap are 8 to 15 steps apart, so they read different SRAMs in every cycle. Of all
placements of a tone's 12 words that fit the SRAMs (at most eight in each), only this one and its
mirror are free at every offset from 8 to 15. Nothing tighter works at three pipes, because three
engines that overlap for four cycles need three reads in one of them.

One pipe keeps the alternating placement and its 16-cycle spacing. The new placement would keep
one SRAM read for three cycles in a row, and the factor engine's one word of queue at one pipe
relies on at most two. Synthesis of the partition at one pipe gives a netlist identical to that
of ``543363f``.

The smoke bench's meeting check took the SRAM from word bit 0 and now reads the store's own
select. It fails on the RTL of ``543363f`` at two pipes (1,167 meetings) and on the fixed RTL
with starts forced 6 cycles apart at three pipes (621 meetings), and passes on the fix. At two
pipes the smoke case then failed on one word. Its data tone of tone 6 after the run of pilot
tones started 10 cycles before the tone's last refresh flipped the bank, because the case waited
600 cycles for refreshes that can take four times 308. It now waits 1,300.

Results
-------

.. list-table:: Before (commit 543363f) and after (commit e374ad2)
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Smoke bench, PIPES = 1
     - pass, latency 37 cycles, 16.67 cycles a tone
     - pass, latency 37 cycles, 16.67 cycles a tone
   * - Smoke bench, PIPES = 2
     - 1,508 errors
     - pass, latency 33 cycles, 8.38 cycles a tone
   * - Smoke bench, PIPES = 3
     - 1,014 errors
     - pass, latency 33 cycles, 7.89 cycles a tone
   * - Sign-off cases, PIPES = 1
     - 9 of 9
     - 9 of 9, workload latency 36 cycles, 14 cycles a tone
   * - Sign-off cases, PIPES = 2
     - 2 of 9
     - 9 of 9, workload latency 32 cycles, 7 cycles a tone
   * - Sign-off cases, PIPES = 3
     - 2 of 9
     - 9 of 9, workload latency 31 cycles, 7 cycles a tone
   * - ``signoff run --only bench``, partition
     - 9 of 9 runs, latency 36 cycles, 14 cycles a tone
     - 9 of 9 runs, latency 36 cycles, 14 cycles a tone
   * - ``signoff run --only bench``, top
     - 9 of 9 runs, 575 cycles a symbol
     - 9 of 9 runs, 575 cycles a symbol
   * - ``signoff run --only coverage,mutants``, partition
     - coverage passes, 24 of 30 caught, control 16 of 20 (commit 8af49db)
     - coverage passes, 24 of 30 caught, control 16 of 20, the same survivors
   * - Partition synthesis at one pipe
     - 25,525 cells, 738,124 um2
     - same netlist
   * - Partition synthesis at two pipes
     - 46,279 cells, 1,036,534 um2
     - 46,246 cells, 1,036,247 um2
   * - Partition synthesis at three pipes
     - 66,254 cells, 1,321,920 um2
     - 66,132 cells, 1,319,428 um2

The unit benches of the detect engine, the factor engine and the FFT pass. The top's smoke
bench passes 3 of its 6 scenarios before and after the change, and fails normal, stall and gaps
on words of zeros in both.

Not checked
-----------

Areas include the five SRAMs (354,250 um2), and the synthesis at two and three pipes set the
parameter in a copy of the RTL. The partition was not laid out at two or three pipes, so their
timing is unknown. Their cell areas (about 682,000 and 965,000 um2) exceed the 494,000 um2 that
the partition's outline holds at 62%. At three pipes each pipe is given a data tone at most every
24 cycles, so the third pipe adds factoring rate and no detection rate.
