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

Pipes with the systolic factor engine
-------------------------------------

The systolic factor engine (run record Factor engine rate) keeps a fixed schedule. Each channel
read must be granted in the cycle of its request or the next one, and each factor word must find
room in a queue of three. At one pipe the partition gives both. At commit ``dffe084``, the first
with that engine, the partition's cases (``tests/pipes/run.sh``) failed at two and three pipes.

Symptom
~~~~~~~

Two faults showed together. The bench's result timing check, added at ``a90a1c6``, held every
setting to the interface's figures, which are those of one pipe. At two and three pipes data
tones start 8 cycles apart, so words left earlier than that rule allowed::

    ERROR cycle 182 test workload: tone 1 left in cycle 182, due in 191 (fourth beat 154)

The one-pipeline engine at ``6469cdf`` fails the same check in 14 of 18 runs at two and three
pipes, and with the check turned off it passes all 18. With the check off, the systolic engine
still failed 15 of 18 on wrong words::

    ERROR cycle 3117 test workload: data symbol 10 tone 1: 1c50003ccc, expected 0000000000 or a newer word

Diagnosis
~~~~~~~~~

Assertions were added to the engine and the store for the two assumptions above (a repeated
channel read refused again, a word pushed into a full queue) and for a fifth tone in one engine,
which would leave a tone's words without a slot. The first to fail at two pipes was the read::

    %Error: factor_engine.v:103: Assertion failed in detect_partition_tb.dut.pipes[1].lane.factor: factor_engine: channel read of word 0 refused twice

Each engine reads in bursts of four words, in cycles 0 to 7 and 30 to 37 of its 60-cycle frame,
and the engines' frames started wherever the hand-out of a tone found them. The store grants the
estimate's write first and then the lowest engine, so when two engines ask in one cycle with an
estimate write, the higher one can be refused in that cycle and again in the next, when the lower
one's repeat takes the port.

With the reads kept apart (below), the queue failed next, in pipe 1 at two pipes and in pipe 2
at three::

    %Error: factor_output.v:145: Assertion failed in detect_partition_tb.dut.pipes[1].lane.factor.output_words: factor_output: word queue of 3 overflows

With the split word layout of two and three pipes a detect engine keeps an SRAM for three cycles
in a row (steps 3 to 5 and 11 to 13), and with data starts 8 cycles apart on one bank each SRAM
is free in only two cycles of eight. Two or three factor engines may write the same bank, and of
two engines whose words needed one SRAM the lower pipe always went first. In a trial with queues
of 16 words and that priority, pipe 2's queue reached 15 words at three pipes and wrong words
remained in six of the nine cases, while pipes 0 and 1 stayed within 5.

Wrong words of the same form without a failing assertion (``000000ffff``, all decisions +3 and
weights zero) came back at three pipes in the second version of the resync case below. A log of the store's
events for the failing tone showed two ends of tone 31 in engine 2, the first before its words 3
to 7 were written. The store flipped the bank of the tone that the engine named at the end, and
the engine names the tone of its last unit's latest final row. When word 7 waits in a deep queue
for more than about a frame, that name has already moved on to the engine's next tone, so the
next tone's bank was flipped before its words were written.

Fix
~~~

At two and three pipes:

- The store keeps a free-running count of 30 cycles and hands engine ``e`` a tone only when the
  count is ``30 e / PIPES``. An empty engine starts its frame two cycles later, and a busy one
  keeps its phase, so the read bursts of different engines never meet, and a read refused by an
  estimate write is granted in the next cycle. A hand-out to an empty engine can wait up to 29
  cycles, and an engine that runs tone after tone still starts one every 60 cycles.
- The first claim on a factor SRAM moves to the next engine every cycle.
- The word queue holds 8 words at two pipes and 16 at three.

At every setting the store takes the finished tone from its own list of the engine's tones (the
oldest), and the engine's tone at the end is no longer used (commit ``d7777e1``).

At one pipe the slots, the rotation and the deeper queue are left out, and the synthesized
netlist of ``f64e7a0`` has the cells and area of ``dffe084``. The change of ``d7777e1`` removes the
engine's tone at the end and its registers from the netlist, 284 cells and 4,909 um2. The
engine's arithmetic and its results are unchanged, and its unit bench, which still checks the
engine's tone at the end, gives ``factor_engine: 300 passed, 0 failed`` with a 60-cycle start
interval.

The bench keeps the pipe count in a constant of its own, which the pipes runs set together with
the instance's parameter, since the sign-off command allows no override of a design parameter
and its netlists have none. A word is due on the latest of the 25th edge after its fourth beat,
the 8th after the word before it, and the 17th after the word ``PIPES`` tones before it, which
the same pipe detected (specification, Latency and rates). At one pipe that is the interface's
rule. At two pipes the figures seen were 25, 28
and 29 cycles from the fourth beat and 8, 9 and 11 cycles between words, and each word met the
rule exactly. The check fails at two pipes with data starts 7 cycles apart (``tone 1 left in cycle
181, due in 182``) and at three pipes with the second term set to 9. The three assertions were
each seen to fail: the first two on the RTL of ``dffe084`` as above, the fifth-tone check with the
store's release of a finished tone removed.

The deepest queues, in words, were logged by a monitor in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Runs
     - PIPES = 2
     - PIPES = 3
   * - Depth of the queue
     - 8
     - 16
   * - Nine cases, first claim to the lower pipe, queues of 16
     - 4
     - 15 (pipe 2, wrong words)
   * - Nine cases, first claim rotating, queues of 16
     - 6
     - 13 (pipes 0, 1 and 2: 12, 13 and 11)
   * - Ten cases with the first resync case, bench seeds 1 to 6, at commit 979f8c5
     - 6 (every seed), 60 of 60 runs pass
     - 12 or 13, 60 of 60 runs pass
   * - Ten cases, bench seeds 1 to 6, at commit 7c01dc8
     - 6 (every seed), 60 of 60 runs pass
     - 13 (every seed), 60 of 60 runs pass
   * - Smoke bench, seeds 1 to 3
     - 3
     - 4

Restart during a refresh pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design review of the systolic engine asked whether ``tone_restart`` cancels refreshes already queued, so that no tone
could set factor valid from columns written before the restart. The new case ``resync`` sends a
restart pilot symbol of channel b at delays of 0 to 700 cycles after a pilot symbol of channel a,
one of them only four tones long, so that the restart finds the refresh pass at a different point
each time. Data symbols follow each restart, and the model gives zeros for every tone until its
four new columns are written. The first version passed on the RTL of ``dffe084`` at one pipe, and at two
and three pipes after the fix. The store empties its refresh queue on the restart and marks every
tone in an engine as stale, including one handed out in the same cycle, so the case does not
arise. With the queue kept, the case fails (``data symbol 12 tone 1: 1ca1cda579, expected
0000000000``), and so it does with the stale marks left out (``data symbol 12 tone 30``).

In the first version every restart had rotation 0, so column 3 of tone 3 was always written
first after it, and a column valid bit kept through the restart could not show. The restart's
rotation now steps through all four, as a resynchronisation without ``sample_frame`` allows, and
the case waits 400 cycles after each pilot symbol, so that a refresh that starts one pilot symbol
early completes before the next data symbol. With ``column_valid[15]`` kept through the restart in
the RTL the case fails (``data symbol 16 tone 3: 18a1cbe52c, expected 0000000000``), where the
first version passed. The second version also found the fault of the engine's tone at the end at
three pipes (above).

Mutants (``signoff run --only bench,mutants``) at ``dd7bb99`` and again at ``96115ba`` caught 25
of 30, and control passed. One survivor is new to the draw: ``estimate.column_valid[15]`` stuck
at 0 on the hold input of its multiplexer, which drops column 3 of tone 3 as soon as it is written.
Tone 3 is then refreshed only by pilot symbols of rotation 0, up to four pilot symbols late, and
the cases accept factors up to six pilot symbols old (the reference model's stale window, set for
the one-pipeline engine), so no case can see it. The other survivors are those of the open item
of the partition's mutants and of run record Factor engine rate (two lane flags without reset),
and at ``96115ba`` also ``input_stage.detect_last`` without its reset.

Results
~~~~~~~

.. list-table:: Before (commit dffe084) and after (commit 6a5fa40)
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Sign-off cases, PIPES = 1
     - 9 of 9, latency 36 cycles, 15 cycles a tone
     - 10 of 10 with resync, latency 36 cycles, 15 cycles a tone
   * - Sign-off cases, PIPES = 2
     - 2 of 9 (realtime, race)
     - 10 of 10, latency 32 cycles, 7 cycles a tone
   * - Sign-off cases, PIPES = 3
     - 1 of 9 (race)
     - 10 of 10, latency 31 cycles, 7 cycles a tone
   * - Smoke bench, PIPES = 1, 2 and 3
     - pass at one pipe; wrong words and the watchdog at two and three
     - pass, latency 37, 33 and 33 cycles (also at ``7c01dc8``)
   * - ``signoff run --only bench``, partition
     - 13 of 13 (at ``296468c``, run record Factor engine rate)
     - 14 of 14 with resync, latency 36 cycles, 15 cycles a tone
   * - ``signoff run --only bench``, top
     - 15 of 15, 575 cycles a symbol (at ``296468c``)
     - 15 of 15, 575 cycles a symbol
   * - Partition synthesis at one pipe
     - 40,648 cells, 955,040 um2 (``296468c``, the same RTL)
     - 40,364 cells, 950,131 um2 (40,648 and 955,040 at ``f64e7a0``)
   * - Partition synthesis at two pipes, parameter set in a copy of the RTL
     - not run
     - 79,173 cells, 1,508,867 um2 (at ``dd7bb99``)

Not checked
~~~~~~~~~~~

Layout, mutants and coverage at two and three pipes were not run, and a partition of two pipes is
about 1.6 times the area of one, far beyond the outline at 62%. The queue depths of this section
were later replaced (section Factor words at three pipes).

Factor words at three pipes
---------------------------

The queues above were sized from the cases, and the documents said that no bound was proved. At
commit ``6807272`` two new cases, ``factorwords`` (a corner-turn pass, a second pass of pilot
tones that flips tones 1 to 15 twice, then pilot tones of tones 1 to 20 back to back with 200
data tones of local tone 0) and ``factorpaced`` (ten pilot symbols at the corner turn's pace with
restarts and data tones of random local tones, seed 2514), fail at three pipes and pass at one
and two:

::

    PIPES=3 factorwords: FAIL
      [69970000] %Error: factor_store.v:294: Assertion failed in detect_partition_tb.dut.store.flight[2]: factor_store: engine 2 takes a fifth tone
    PIPES=3 factorpaced: FAIL
      [29907000] %Error: factor_store.v:294: Assertion failed in detect_partition_tb.dut.store.flight[1]: factor_store: engine 1 takes a fifth tone

With the assertion's stop turned off, ``factorwords`` goes on to overflow the 16-word queues and a
closing data symbol shows wrong words on tones 11, 16, 19 and 20.

Cause
~~~~~

With two or three pipes data tones start every 8 cycles and a detect read always wins its SRAM,
so each SRAM of the bank being read is free in 2 cycles of 8. An engine writes 6 words into each
SRAM of a bank every 60 cycles, so three engines writing the bank that data tones read need 0.3
words a cycle against 0.25 free, and nothing held the data tones back. Word 7 then waited so long
that the store handed an engine a fifth tone while its record still held four. Two engines need
0.2 words a cycle, which is why two pipes passed.

Fix
~~~

At two or three pipes only (commit ``d101a26``): ``tone_input`` lets no first beat in while a word
queue holds 14 words or more or a word has been refused for 16 cycles in a row, the store hands
no tone to an engine whose record is full, and the queues hold 32 words. The specification
(Factor word bounds) derives a bound of 31 words and of 98 cycles at the head of a queue. A first
version held at 6 words with 24-word queues and passed the same cases, but the three-pipe
workload then gave a data tone every 8.27 cycles instead of 8.00.

Every new term is a constant at one pipe. Synthesis of the partition at commit ``d101a26`` gives a
netlist byte for byte equal to that of ``6807272``, and ``make equiv-detect_partition`` with the
routed partition netlist of a build of ``6807272`` as the netlist passes against the new RTL:

::

    equivalence detect_partition: PASS in 19 s

.. list-table::
   :header-rows: 1

   * - Run, with the cases of this section
     - RTL of ``6807272``
     - RTL of ``d101a26``
   * - Pipes runs, PIPES = 1
     - 13 of 13
     - 13 of 13, a data tone every 17.00 cycles
   * - Pipes runs, PIPES = 2
     - 13 of 13
     - 13 of 13, 8.50 cycles
   * - Pipes runs, PIPES = 3
     - 11 of 13 (factorwords, factorpaced)
     - 13 of 13, 8.00 cycles
   * - Deepest queue at three pipes (scratch copy with monitors)
     - over 16 (overflow)
     - 16 words (factorwords), the admission hold on for 50 cycles, no word refused 16 times
   * - Smoke bench at 1, 2 and 3 pipes
     - pass
     - pass
   * - ``signoff run --only design,bench,coverage,mutants``, partition
     - pass
     - pass (mutants 2 of 2 items)

The monitors were a scratch copy of the RTL and are not in the tree. The hold and the record rule
are dead at one pipe, so the sign-off bench and its mutants do not exercise them; the pipes runs
at two and three pipes do, by their results only, with no assertion on the hold itself.

Pilot hold, refresh completion and rate at two and three pipes
--------------------------------------------------------------

Three figures that release 1.3 added to the documents were checked again: the longest pilot-tone
hold and the cycles of ``tone_ready`` low that it causes, the bound on a refresh's completion,
and the three-pipe data tone rate. The RTL was not changed. The figures were derived from
``tone_input``, ``factor_store`` and ``factor_engine`` and then compared with a scratch partition
testbench with monitors on the store and the tone input, which is not in the tree. It ran the
partition RTL of commit ``596e454``, unchanged since ``d101a26``, at ``PIPES`` = 1, 2 and 3. Every
run starts with a pilot tone of each column of each of the 32 tones and 3,000 idle cycles.

Pilot hold
~~~~~~~~~~

The interface gave 69 cycles of hold and 67 of ``tone_ready`` low at two or three pipes. A hand-out
in an engine's slot 32 cycles before the end of a frame that holds no tone waits 31 cycles for the
boundary, and the last channel read comes 37 cycles later, so the hold lasts 69 cycles. When the
held tone's first beat comes in behind two beats of the tone before it, which two or three pipes
allow after a data tone or an earlier hold, the next first beat is refused from the hold's first
cycle and ``tone_ready`` stays low for all 69 cycles, ending with the cycle after the hold. With one
pipe the beat queue lets only one beat wait, so the figures stay 98 and 97. The interface now gives
97 and 69.

A directed sweep sent two pilot tones that keep an engine busy, after ``g1`` cycles a pilot tone
that claims a refresh of tone 2, after ``g2`` more cycles either a data tone followed at once by a
second pilot tone of tone 2 or that pilot tone alone, and at once the next tone, for ``g1`` from 0
to 130 and ``g2`` from 0 to 100 (13,231 runs for each row and setting). Random runs
sent 20,000 tones each, pilot tones only or with 20% data tones, back to back or with gaps of up
to 3 cycles, 40 seeds for each.

.. list-table::
   :header-rows: 1

   * - Run (scratch testbench)
     - ``PIPES`` = 1
     - ``PIPES`` = 2
     - ``PIPES`` = 3
   * - Sweep, no data tone: longest hold, longest ``tone_ready`` low
     - 98, 97
     - 69, 67
     - 69, 67
   * - Sweep, data tone before the held tone
     - 94, 93
     - 69, 69
     - 69, 69
   * - Random runs, 160 each
     - 79, 76
     - 69, 69
     - 69, 69

The refresh's own window from the cycle before the hand-out to its last read reached 70 cycles in
random runs at two and three pipes, where a channel estimate write refused the last read. There
the held tone came late in the window: a tone held from the window's start stops the pilot tones
whose writes could refuse a read.

Refresh completion
~~~~~~~~~~~~~~~~~~

The specification gave 60 (k + 1) + 183 cycles from the pilot tone to the flip for every ``PIPES``,
and a separate bound of 3,038 cycles on a factor word's wait at two or three pipes. The first bound
leaves out the tone that the engine may hold when the refresh is claimed: it starts at the next
60-cycle boundary, up to 59 cycles later, and the refresh ahead starts a frame after it. With one
pipe the monitors saw the flip up to 240 cycles later than 60 (k + 1) after the edge that
transferred the pilot tone's first beat, and 200 at the stream's pace. The specification now
derives 60 (k + 2) + 193 at one pipe, and at two or three pipes a bound that adds the words' waits
in their queues and the engines' records that they fill (Refresh and bank rules). A refresh at the
head of the queue also waits while a joining pilot tone of its tone is being written; such
refreshes were left out of the check below, as were those that waited for their tone's previous
refresh. The runs measured from the edge that transferred the pilot tone's first beat, which comes
no later than its last beat's, so each figure is at least as large as the one that the bound
limits.

.. list-table::
   :header-rows: 1

   * - Run (scratch testbench), refreshes checked
     - flip - first-beat edge - 60 (k + 2), one pipe (bound 193 from the last beat's edge)
     - flip - first-beat edge - 60 floor(k / N), two and three pipes (bound 276 + S from the last beat's edge while S <= 56)
     - longest word wait S in the queue, two and three pipes
   * - Mixed traffic: bursts of 8 to 20 refreshes, each followed by 40 to 239 tones with 5% pilot tones and up to 2,000 idle cycles, 40 seeds of 40 bursts (about 20,000)
     - 180
     - 280, 284
     - 24, 50
   * - Factor word traffic: a set of tones flipped, then refreshed again while data tones of a tone that reads the bank they write come back to back, with no pilot tones or 3% among them, 60 seeds of 20 rounds each (about 27,000 each)
     - 150
     - 269, 342
     - 26, 109
   * - The stream's pace: a tone every 18 cycles, a pilot symbol every four symbols, 30 seeds of 20 pilot symbols (about 17,000)
     - 140
     - 244, 247
     - 4, 8

The bound counts from the pilot tone's last beat because the store hands out no refresh while a
pilot tone of its tone is still being written. With the pilot tones' beats spaced by up to 40
cycles at random, the factor word traffic without joining pilot tones (30 seeds, 17,258
refreshes) gave, counted from the last beat's edge, 137 cycles over 60 (k + 2) at one pipe and 255
(``S`` = 17) and 247 (``S`` = 28) over 60 floor(k / ``N``) at two and three pipes, within the
bounds; counted from the first beat's edge the one-pipe figure was 230, over the bound of 193.

At three pipes in the factor word traffic the admission hold acted for 3,578 cycles in all and an
engine's full record held back a hand-out for 113 cycles; with ``S`` = 109, ``G`` is 120 and the
bound 445 cycles at k = 0, against 342 measured. The longest time from a hand-out to the flip was
288 cycles. No admission hold acted at two pipes or at the stream's pace. The derived worst cases
at two and three pipes (``S`` = 3,038) were not approached in these runs and are not known to be
reachable.

Rate while the admission hold acts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input built like the factorwords case (tones 1 to 15 flipped again, 3,000 idle cycles, pilot
tones of tones 1 to 20, then 200 data tones of local tone 0 back to back with ``result_ready``
high) gave the last 200 words 17.000 cycles apart at one pipe, 8.497 at two and 8.146 at three,
where the admission hold acted for 62 cycles. The specification and README now give 8 cycles at
three pipes while no admission hold acts and a lower rate while one does; no bound on that rate
was derived.
