Bullace-MRX specification
=========================

Bullace-MRX detects four 16-QAM layers sent by four LEDs and received by four photodiodes of a
Li-Fi access point. The four streams of each DCO-OFDM symbol are transformed by one streaming
real FFT, turned from time order into tone order in a corner-turn buffer, and sent tone by tone
to four identical detection partitions. A partition measures the 4x4 channel of each of its
tones from pilot symbols, factors the MMSE-augmented channel matrix into Q and R by CORDIC
Givens rotations, and detects each data tone by rotating the received vector with Q^H and
cancelling the layers in a fixed order. The block runs on a 150 MHz core clock in IHP SG13G2
and is built in two levels, the top ``bullace_mrx`` and the hardened partition
``detect_partition``, which is placed four times.

Ports and registers are in the Bullace-MRX interface document. This document defines the
function bit-exactly, the symbol timing, the rules of each unit, and the floorplan and clocking
with their main sizes. The reference model in ``model/`` implements the arithmetic of this
document and gives the expected results of both testbenches.

Signal format
-------------

Each stream carries 12-bit signed samples at 75 MS/s, so ``sample_valid`` is high every second
core cycle. A symbol is 288 samples, a 32-sample cyclic prefix and 256 useful samples, and lasts
576 core cycles. The 128 tones ``k = 0`` to 127 of the real 256-point transform are used. Tone
0 (DC) carries neither pilot nor data.

Every fourth symbol is a pilot symbol. On a pilot tone exactly one LED sends a known real pilot
and the other three are silent. Pilot symbols form sequences of four, marked by
``sample_frame``, and the LED of tone ``k`` in pilot symbol ``m`` of a sequence (its rotation)
is

    led(k, m) = ((k div 4) + m) mod 4

Tone ``k`` is handled by partition ``p = k mod 4`` as local tone ``i = k div 4``, so in a
partition local tone ``i`` measures channel column ``(i + m) mod 4`` in pilot symbol ``m``.
Over one sequence every tone measures all four columns itself, and no interpolation between
tones is used. This keeps the estimate exact for every channel delay within the cyclic prefix,
where interpolation between pilots 16 tones apart fails once the delay approaches 8 samples.

Data symbols carry independent 16-QAM symbols on every tone but tone 0. The amplitude of a
level is ``2c - 3`` for the level code ``c`` in 0 to 3.

Symbol timing
-------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step, for symbol ``n`` (cycles after its first prefix sample)
     - Cycles
   * - Useful samples enter the FFT
     - 64 to 575
   * - FFT output of symbol ``n``, pushed out by symbol ``n+1``
     - about 600 to 1170
   * - Corner-turn dispatch, at most one tone every 2 cycles
     - about 1175 to 1450 (1720 with one pipe)
   * - Detection in a partition
     - at most 40 per tone
   * - Symbol ``n+2`` starts to overwrite symbol ``n``'s corner-turn bank
     - about 1750

Sample input
------------

``sample_input`` registers the four streams at the pins and counts samples from the first
``sample_sync``. It keeps a sample count ``c`` (0 to 287) within the symbol, a symbol count
``q`` (0 to 3, 0 for a pilot symbol), the rotation ``m`` of the last pilot symbol, and the
32-bit symbol number. A symbol starts at ``c = 0``. Its number is the value of
``SYMBOL_COUNT`` before the count is incremented, and ``result_symbol`` carries the low 8 bits.

Each useful sample (``c`` from 32 to 287) is packed into two complex words, frame A from
streams 0 and 1 and frame B from streams 2 and 3:

    A = (s0 << 3) + j (s1 << 3),   B = (s2 << 3) + j (s3 << 3)

as 16-bit parts, and pushed into the FFT, A first. A pilot symbol's rotation is 0 when
``sample_frame`` is high with its ``sample_sync``, and the previous rotation plus one (mod 4)
otherwise. Framing starts at the first ``sample_sync`` after a core reset, and the rotation before
the first pilot symbol after it is 3. A resynchronisation keeps the rotation count, so without
``sample_frame`` its pilot symbol takes the previous rotation plus one.

Synchronisation and drops
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``sample_sync`` on a sample other than ``c = 0, q = 0`` is a resynchronisation. It drops the
symbol being received, if any of its samples have arrived, and the symbol still inside the FFT,
if any of its output has not yet left, and counts each in ``CUT_DROPS``. A half-written
corner-turn bank is released without dispatch. The FFT restarts empty, and the new pilot
symbol starts at this sample. The FFT is cleared 32 cycles after the resynchronisation, or after
the last of several that clear it and come 32 cycles apart or closer, since each starts the wait
again. The output words that earlier pushes have released therefore still reach the corner turn,
and a symbol whose every word was released is kept. A ``sample_frame`` on a pilot symbol whose
rotation would not be 0 is also a resynchronisation, but drops nothing. Each resynchronisation
is counted in ``RESYNC_COUNT`` and makes the first pilot symbol that starts at or after it and is
not dropped a restart (``tone_restart``), which clears every partition's channel and factor
state. Where the corner-turn buffer drops that symbol while an earlier pilot symbol waits in the
other bank, the earlier one is dispatched next and carries the restart.

When ``sample_valid`` has been low for 576 consecutive cycles the stream has stopped. A
symbol of which part has arrived is then dropped and counted in ``CUT_DROPS``, and the FFT is
flushed with zero words, one per cycle, until the last complete symbol has left it (if no
useful sample of the dropped symbol had entered, 512 zero words). The remaining samples of a
dropped symbol are discarded when the stream resumes, and the count continues as if no gap had
occurred. A ``sample_sync`` during a flush is a resynchronisation.

A symbol dropped at the FFT is never written to the corner-turn buffer, and no partition sees
any of it. Its number is still used.

FFT
---

``fft`` is a streaming 256-point radix-2^2 single-path delay-feedback FFT on 16-bit complex
words. Frames A and B are interleaved word by word, so every delay line holds twice the words
of a single-frame design, and the FFT advances one word per push. The two longest delay lines
(256 and 128 words) are two-port SRAMs, the others (126 words) are registers. The output of
each frame is in bit-reversed order, A and B interleaved, and leaves as the next symbol's
words are pushed in.

The arithmetic is that of the radix-2^2 decimation-in-frequency algorithm with fixed scaling.
For each frame, with ``d`` the 256 input words, four stage pairs ``p = 0`` to 3 with block
length ``L = 256 / 4^p`` do, for every block and every ``n`` from 0 to ``L/4 - 1`` with
``a0`` to ``a3`` the words at ``n``, ``n + L/4``, ``n + L/2`` and ``n + 3L/4`` of the block:

::

    b0 = (a0 + a2) >>> 1      b2 = (a0 - a2) >>> 1
    b1 = (a1 + a3) >>> 1      b3 = (a1 - a3) >>> 1
    b3 = -j b3                (re, im) -> (im, -re)
    c0 = (b0 + b1) >>> 1      c1 = (b0 - b1) >>> 1
    c2 = (b2 + b3) >>> 1      c3 = (b2 - b3) >>> 1
    positions n, n+L/4, n+L/2, n+3L/4 receive
    c0,  c1 * W(2 n 4^p),  c2 * W(n 4^p),  c3 * W(3 n 4^p)

``>>>`` is an arithmetic shift right (rounding toward minus infinity) of the real and the
imaginary part. ``W(m)`` multiplies by exp(-j 2 pi m / 256) with the 16-bit coefficients
``C(m) = round(16384 cos(2 pi m / 256))`` and ``S(m) = round(16384 sin(2 pi m / 256))``
(rounded half away from zero):

::

    z * W(m) = ((zr C + zi S + 8192) >>> 14,  (zi C - zr S + 8192) >>> 14)

``W(0)`` leaves a word unchanged, so the last stage pair needs no multiplier. After the four
pairs, position ``pos`` holds bin ``bitrev8(pos)``. Inputs are at most 16376 in magnitude, so
the magnitude of a word never exceeds 23159 and no stage overflows 16 bits. The output is
``DFT / 32`` of the 12-bit samples.

Corner turn
-----------

``corner_turn`` writes each frame's 256 words into its own two-port SRAM at the address of its
bin, so bank ``b`` is a pair of SRAMs (frame A and frame B) and two banks alternate. A bank is
busy from its first write until its last tone has been dispatched. A symbol whose first FFT
word arrives while its bank is busy is dropped whole, counted in ``BUSY_DROPS``, and not
written.

A complete bank is dispatched in tone order. For tone ``k`` with ``a = Z(k)`` and
``b = Z((256 - k) mod 256)`` of one frame, the two streams of that frame are

::

    even = ((ar + br) >>> 1,  (ai - bi) >>> 1)
    odd  = ((ai + bi) >>> 1,  (br - ar) >>> 1)

Streams 0 and 1 are even and odd of frame A, streams 2 and 3 of frame B. Tone ``k`` goes to
partition ``k mod 4`` as local tone ``k div 4`` in four beats, stream 0 first, and the
partitions are served in turn, at most one tone every 2 cycles. Tone 0 of a pilot symbol is not
sent. A pilot tone carries ``tone_column = led(k, m)``. In the first pilot symbol that starts at
or after a resynchronisation or the start of framing and is not dropped (Synchronisation and
drops), the first tone sent to each partition carries ``tone_restart`` (tones 4, 1, 2 and 3 for
partitions 0 to 3).
The configuration shadow copies are loaded as the first tone of a pilot symbol is dispatched.
The number of each data symbol is queued at the start of its dispatch for the result merge.

Detection partition
-------------------

A partition holds ``tone_input``, ``channel_estimate``, ``factor_store``, ``result_output``
and ``PIPES`` copies of ``pipe``, each with a ``factor_engine`` and a ``detect_engine`` that
run at the same time on different tones. ``PIPES`` is a parameter of ``detect_partition`` (1
to 3, set in that module). Data tones offered back to back leave a partition every 17 cycles
with one pipe, 8 and 9 cycles in turn (8.5 on average) with two and every 8 cycles with three
while no admission hold acts, and less often while one does (sections Latency and rates and Factor
bank reads), and each pipe starts factoring a tone every 60 cycles.

Channel estimate
~~~~~~~~~~~~~~~~

A pilot tone of local index ``i`` with ``tone_column = l`` and stream values ``y0`` to ``y3``
gives column ``l`` of the channel matrix of tone ``i``:

::

    H(r, l) = (sat12((yr.re * GAIN) >>> 6),  sat12((yr.im * GAIN) >>> 6))

``sat12`` saturates to -2048 to 2047. ``GAIN`` can amplify by up to four, because the pilot
amplitude is limited by the peak that the pilot comb reaches in the time domain. The column is written to the channel SRAM and its valid
bit is set. A tone whose four columns are valid is factored again after every pilot tone that
writes one of them (a refresh).

Refresh and bank rules
~~~~~~~~~~~~~~~~~~~~~~

Refreshes run in the order of their pilot tones. A refresh reads the tone's channel matrix
from the channel SRAM, factors it with the ``SIGMA`` latched at its pilot tone, and writes
Q1^H and R into the factor bank that the tone is not using. Each tone has its own bank select,
flipped when its new factors are complete, and then the tone's factors are valid. A refresh is
never restarted or dropped. A pilot tone of a tone whose refresh is queued but has not started
writes its column, which that refresh then reads, and queues no second refresh (the refreshes
merge). A pilot tone waits with ``tone_ready`` low only from the cycle before a refresh of its
tone is handed to an engine, through the engine's wait for its next 60-cycle boundary, until the
refresh has read the tone's channel words (interface, Partition ports), so that a refresh never
reads half of an old column and half of a new one. With two or three pipes an admission hold
also keeps it out (section Factor bank reads).

The partition keeps the two latest values of ``SIGMA`` and one bit per tone that selects the
value of the tone's latest pilot tone. Two values are enough because ``SIGMA`` changes only
between pilot symbols and every pilot symbol reaches every tone that waits for a refresh, so
no waiting tone still needs the value from before the last change when the next one comes.

``tone_restart`` clears every column valid bit and every factor valid bit before the tone's
own column is written, and a refresh that was started before it completes without setting a
factor valid bit. Refreshes still in the queue are dropped, and a refresh that has been handed
to an engine counts as started, even if the engine has not yet taken it into its frame. A tone
therefore gives words of zeros from the restart until four new columns of it have been written
and its refresh has completed. Only one tone of a pilot symbol carries it. A restart acts after
every tone before it has been handed out, so a data tone before it is detected with the factors
before the restart.

A data tone is detected with the factors that are valid when it is handed to a detect engine,
at most 12 cycles after its first beat is taken (Bullace-MRX interface, section Partition result
timing). Whether the first data tones after a refresh use the old or the new factors depends on
timing, so the testbench accepts either where the bounds below leave both open, but a tone never
goes back to older factors. A data tone without valid factors gives decisions and weights of
zero.

A refresh is handed to an engine no sooner than 9 cycles after the first beat of the pilot tone
that claims it, and its factors flip 183 cycles after the hand-out to an empty engine. A tone
whose factors have flipped is not handed out again for 33 cycles (the hold), which keeps the bank
that it has just left unwritten while a detect engine that took a data tone of it before the flip
still reads that bank. A tone claimed again while its refresh runs therefore flips to the second
refresh's factors no sooner than 9 + 183 + 33 + 183 = 408 cycles after the first pilot tone's
first beat.

A refresh that waits only for the k refreshes ahead of it in the queue is complete, with one pipe,
at most 60 (k + 2) + 193 cycles after the edge that transfers the last beat of the pilot tone that
queued or joined it. That tone claims the refresh when its first beat is taken, 2 cycles after the
edge that transfers that beat or 3 when a beat of the tone before it still waits in the partition,
and the refresh is handed out only after the tone's last beat has been written. The engine may hold
a tone that it starts at its next 60-cycle boundary, up to 64 cycles after the claim. The k
refreshes and then this one start 60 cycles after the one before, and a tone leaves the engine's
record, flipping its factors, at most 186 cycles after its start (Factor word bounds). With all 31
other tones ahead that is 2,173 cycles.

With two or three pipes (``N`` = ``PIPES``) the claim comes at most 4 cycles after the edge that
transfers the first beat, since up to two beats of the tone before can still wait, and an engine
starts the tone that it holds at most 35 cycles after the claim. A factor word also waits in its
queue while data tones read the bank, for at most ``S`` cycles, and a tone flips at most 177 + ``S``
cycles after its start. An engine whose record holds four tones takes no tone until the oldest has
flipped. The tone three starts before an engine's last one started at least 180 cycles before it, so
it has flipped by the engine's slot 54 cycles after the last start while ``S`` is at most 56, and
every engine starts a tone at most ``G`` = 60 + 60 ceil(max(0, ``S`` - 56) / 60) cycles after its
last. The k + 1 starts that the refresh waits for therefore come within 35 + ``G``
(floor(k / ``N``) + 1) cycles of the claim, and the refresh is complete at most 216 + ``S`` + ``G``
(floor(k / ``N``) + 1) cycles after the edge that transfers the last beat. While no word stays in
its queue for more than 56 cycles that is at most 332 + 60 floor(k / ``N``). The admission hold
keeps ``S`` at most 3,038 cycles (Factor word bounds), for which the bound is 3,254 + 3,060
(floor(k / ``N``) + 1) cycles: with all 31 other tones ahead, 36,914 cycles at three pipes and
52,214 at two.

A refresh of a tone whose previous refresh is still in the engine also waits for that one to flip
and for the hold, and a refresh at the head of the queue waits while a later pilot tone of its tone
that joins it is being written, which can cost it and those behind it one or more frames of 60
cycles. At the rate of the sample stream a partition receives a tone every 18 cycles and pilot
symbols start 2,304 cycles apart. A refresh of all 32 tones then ends within 2,052 cycles of its
first hand-out with one pipe (2,043 at the factor engine's own pace, section Latency and rates), and
with two or three pipes within 1,793 cycles of its first pilot tone's first beat while no word stays
in its queue for more than 56 cycles. No refresh then waits for its tone's previous one, and every
data symbol uses, tone by tone, the factors of the latest pilot symbol or of the one before it. The
Factor word bounds do not keep every word's wait within 56 cycles, so with two or three pipes this
is not derived for every input. Where pilot symbols come closer together, the testbench lets a data
symbol use the factors of the newest pilot symbol that started at least 2,173 cycles before the
latest one, or any newer ones.

QR factoring
~~~~~~~~~~~~

The engine works on an 8 x 8 matrix ``M`` of complex 16-bit integers, columns 0 to 3 holding
the augmented channel ``[H; sigma I]`` and columns 4 to 7 the identity ``[I; 0]``:

::

    M(r, c)     = 2 H(r, c)                  r < 4, c < 4
    M(4 + c, c) = 2 SIGMA                    c < 4
    M(r, 4 + r) = 2048                       r < 4
    all other entries 0

and applies CORDIC rotations in this order:

::

    for j in 0..3:
        phase(j, j)
        for r in j+1..3, then 4..4+j:
            if r != 4 + j: phase(r, j)
            givens(j, r, j)

``phase(r, j)`` makes ``M(r, j)`` real and not negative. It vectors the pair
``(x, y) = M(r, j)`` and rotates the pair ``(re, im)`` of every ``M(r, c)``, ``c > j``, with the
same steps. ``givens(j, r, j)`` zeroes ``M(r, j)``. It vectors ``(x, y) = (M(j, j), M(r, j))``,
both real, and rotates the pairs ``(M(j, c).re, M(r, c).re)`` and ``(M(j, c).im, M(r, c).im)``
of every ``c > j``, the first element of each pair going to row ``j``. Row ``4 + j`` is still
``2 SIGMA`` at column ``j`` and zero elsewhere when it is reached, so it needs no phase step.
Each of the 32 operations is one CORDIC:

::

    pre-rotation (phase only): if x < 0, negate x, y and both parts of every rotated pair
    for i in 0..11:
        d = +1 if y < 0 else -1
        tx = rs(y, i);  ty = rs(x, i)
        x = x - d tx;  y = y + d ty                   (vectored pair)
        u = u - d rs(v, i);  v = v + d rs(u, i)       (every rotated pair, old u and v)
    every result w = rs(w, 1) + rs(w, 3) - rs(w, 6) - rs(w, 9)
    the vectored x becomes the new real entry, its y is replaced by 0

    rs(v, 0) = v,  rs(v, i) = (v + 2^(i-1)) >>> i      (shift rounding half up)

The compensation line scales by 0.607422 for the CORDIC gain of 1.64676. The shifts round,
because shifts that round down bias every CORDIC toward a larger magnitude, which made small
diagonal entries of R up to 47% large in the model. In hardware the rounding bit is the carry
into the adder. A rotated pair of zeros
stays zero, so an engine may skip entries that are known to be zero. All values stay within 16
bits: a column of ``M`` keeps its norm up to the gain, at most 14180 before the gain and 23354
inside a CORDIC. Between operations an entry of columns 0 to 3 stays within 15 bits and one of
columns 4 to 7, whose norm is 2048, within 13 bits (the model gives at most 14221 and 2050 over
20,000 random and full-scale channels with ``SIGMA`` up to 4095), and the engine stores them
at those widths.

The stored factors are

::

    R(r, c) = sat12(M(r, c) >>> 1)          r <= c < 4 (R(r, r) real, not negative)
    Q(r, c) = sat12(M(r, 4 + c) >>> 1)      r, c < 4   (Q1^H, scale 1024)

so that ``R`` is the factor of ``[H; sigma I]`` in channel units.

Detection
~~~~~~~~~

For a data tone with stream values ``y0`` to ``y3`` and the latched ``LEVEL``:

::

    z(r)  = (sum over c of Q(r, c) * y(c)) >>> 10         complex, each part
    t(k, i) = (R(k, i) * LEVEL) >>> 8                     k < i, each part
    th(i) = (2 R(i, i) * LEVEL) >>> 8
    w = z
    for i in 3, 2, 1, 0:
        a(i) = (slice(w(i).re, th(i)), slice(w(i).im, th(i)))
        for k < i: w(k) = w(k) - t(k, i) * a(i)            complex product
    slice(v, t) = -3 if v < -t, -1 if v < 0, +1 if v < t, else +3
    weight(i) = min(63, th(i) >>> 3)

The decision code of a level ``a`` is ``(a + 3) / 2``. The partial sums ``w`` need 22 bits. With
``LEVEL`` equal to 256 times the ratio of the data level to the channel scale
``GAIN * pilot / 64``, ``z(i)`` of a noiseless tone is ``R(i, i)`` times the level of layer
``i`` plus the interference of layers above it, which the loop cancels.

With the model's test levels (data level 60 and pilot 128 at the FFT output for a channel gain
of 1, ``GAIN`` 240, ``LEVEL`` 32, ``SIGMA`` 6), channel estimates are about 480 per unit gain
and the diagonal of R is 200 to 400, and the floating-point check decides every tone correctly
at 40 dB and without noise, like a floating-point MMSE receiver.

Results
~~~~~~~

Each data tone gives one result word, in the order in which the tones came in, and
``result_last`` is high on local tone 31. A tone is latched with the ``LEVEL`` and
``DETECT_ENABLE`` of the last pilot tone before it, and ``DETECT_ENABLE = 0`` gives a word of
zeros. Results wait in a buffer in the partition, and a data tone is taken only when there is
room for its result, so ``result_ready`` low stops ``tone_ready``.

Latency and rates
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step, from the first beat at the partition input with ``result_ready`` high
     - Cycles
   * - Input register
     - 1
   * - Dispatch to a pipe and read request
     - 2
   * - SRAM read and its register
     - 2
   * - Sixteen complex products, 3-stage multiplier
     - 19
   * - Four cancellation layers, 2 cycles each
     - 8
   * - Weights and output registers
     - 3
   * - Total (bound 40)
     - 35

A pipe detects a data tone every 17 cycles and starts factoring one every 60 cycles. The detect
engine reads in 16 steps from the second cycle after the tone is handed to it and is ready for
the next tone in its last step, 17 cycles after the hand-out. The factors of a tone taken by an
empty engine are complete 183 cycles later, so a refresh of 32 tones at
``PIPES`` = 1 takes 31 x 60 + 183 = 2,043 cycles, within the 2,048 cycles that the pilot spacing
leaves at one pipe. The engine's timing is fixed, so it needs each channel read granted by the
cycle after its request and room in its word queue for every factor word (section Factor
engine). Detection never waits for a refresh.

With ``result_ready`` high, a data tone's word follows the rule of the interface (Partition result
timing), whose third term is the same pipe's 17 cycles a tone.

Factor engine
~~~~~~~~~~~~~

The engine is a systolic array of four column units, one for each pivot row ``j``, with two phase
lanes that the units share in pairs. Rows pass between units as streams of one value a cycle:
the real part of the row's entry in column ``j`` first, then the real and imaginary parts of
columns ``j + 1`` to 7. A unit takes one row every 15 cycles (a period), so a tone spends four
periods in each unit and the engine starts a tone every 60 cycles. Unit ``j + 1`` works on a
tone 31 cycles after unit ``j``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 45 10 15

   * - Lane
     - Count
     - Stages
     - Latency
     - Steps
   * - Phase lane
     - 2
     - pre-rotation, four stages of three micro-rotations, gain compensation
     - 6
     - phase steps of the rows entering units 0 and 1 (lane A) or 2 and 3 (lane B)
   * - Givens lane
     - 4
     - six stages of two micro-rotations, gain compensation
     - 7
     - the givens steps of one unit

A unit receives four rows of a tone, its pivot row ``j`` first and then the other rows in the
order of the QR factoring (rows ``j + 1`` to 3, then the sigma rows ``4`` to ``3 + j``). Each row
is phased on its way in. In each of the three periods after the pivot row, the givens lane rotates
the newly phased row against the pivot row and passes the row on to the next unit. In the fourth
period, which is the first period of the next tone, the givens lane rotates the pivot row against
the new sigma row (``2 SIGMA`` in column ``j``, zero elsewhere). Its pivot output is the final row
``j`` and goes to the factor output, and its other output is sigma row ``4 + j``, the last row of
unit ``j + 1``. Unit 3 passes nothing on.

Between givens steps the pivot row returns to the givens lane through a loop of 8 registers, 15
cycles after it entered the lane. The phased pivot row of the next tone arrives while the lane is
busy with the sigma step, so it waits 7 cycles and enters the loop in the cycles in which the
sigma step's pivot output leaves it. Units 0 and 1 share one line of 7 registers for that wait,
and units 2 and 3 another, since the pivot rows of two units 31 cycles apart never wait at the
same time.

A row's entries enter a phase lane every second cycle, each when both of its parts have arrived,
and the phased entries leave at the same pace, so the givens lane takes one value a cycle. Units 0
and 2 start their rows on even cycles of the period and units 1 and 3 on odd cycles, because 31
cycles are one more than two periods, so the two units on a lane never meet. Each stage of a phase
lane keeps the directions of both units' current steps, and every entry carries the unit it
belongs to.

Unit 0 reads each channel word once, four cycles before the entry of row 0 or 2 that it holds
enters the phase lane, and keeps the other half of the word, the entry of row 1 or 3, for that
row. Reading a word twice would let a pilot tone write its column between the two reads, since
the store releases the pilot tone once every word has been read. A read must be granted in the
cycle of its request or the next one. The 8 reads of a tone end 33 cycles after its start, and
because the store addresses the channel of the newest tone, the engine takes the next tone only
after them. A tone's start is the cycle in which the first entry of row 0 enters phase lane A. It
comes at the engine's next 60-cycle boundary, or 5 cycles after the start signal if the engine is
empty.

The estimate writes the channel store at most every second cycle and goes first, so a read that
meets no other engine's read is granted by the next cycle. At one pipe that always holds. With two
or three pipes the store keeps a free-running count of 30 cycles and hands engine ``e`` a tone only
when the count is ``30 e / PIPES``. An empty engine then starts its frame 2 cycles later, and a
busy one takes the tone at its next 60-cycle boundary, which falls on the same count. An engine's
reads and their repeats lie in cycles 0 to 7 and 30 to 37 of its frame, so those of different
engines fall in separate parts of the count and never meet. A hand-out to an empty engine can
wait up to 29 cycles for its turn, and an engine that runs tone after tone loses no frame to it,
since its turn comes 2 cycles before each of its 60-cycle boundaries.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event, for row ``s`` (0 to 3) of unit ``j``, entry ``k``, value ``e``
     - Cycle after the tone's start
   * - Channel read of word ``2 k + s / 2``
     - ``15 s + 2 k - 4`` (unit 0, ``s`` = 0 or 2, ``k`` < 4)
   * - Entry into the phase lane
     - ``31 j + 15 s + 2 k``
   * - Givens step with row ``s`` (``s`` = 1 to 3, 4 for the sigma row), value ``e``
     - ``31 j + 15 s + 7 + e``
   * - Final row ``j``, value ``e``, at the factor output
     - ``31 j + 74 + e``

The factor output saturates each value (``sat12(M >>> 1)``), pairs the fields into words and
writes them to the factor store as they complete, through a queue of 3 words at one pipe and 32
at two or three (section Factor word bounds). Words 9 and 10 join fields of two rows and word 11 takes the diagonal of all
four, so those fields are held. Final rows of two tones overlap at the output, so the store
writes each word to the oldest tone in the engine that has not yet received that word, and the
engine signals the end of a tone with its word 7, which is always its last. The store then
flips the bank of the oldest tone in that engine, since the engine's own record of the tone has
moved on to the next tone when word 7 waits long in the queue. A word pushed into a full queue
would be lost, and so would the words of a fifth tone handed to an engine that holds four, so
an assertion of the RTL fails on either.

Factor bank reads
~~~~~~~~~~~~~~~~~

A detect engine reads the 12 factor words of its tone from the bank that the tone used when its
first beat was taken. It issues one read in each step of the 16 cycles after its start, except
steps 2, 6, 10 and 14, and the data returns two cycles after the request. The reads follow a
fixed order, and each word lies in one of the bank's two SRAMs:

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Step
     - Word
     - SRAM, one pipe
     - SRAM, two or three pipes
   * - 0
     - R(0,0), R(1,1), R(2,2), R(3,3)
     - 1
     - 1
   * - 1
     - Q(3,0), Q(3,1)
     - 0
     - 1
   * - 3
     - Q(3,2), Q(3,3)
     - 1
     - 1
   * - 4
     - R(1,3), R(2,3)
     - 0
     - 1
   * - 5
     - Q(2,0), Q(2,1)
     - 0
     - 1
   * - 7
     - Q(2,2), Q(2,3)
     - 1
     - 1
   * - 8
     - R(0,3), R(1,2)
     - 1
     - 0
   * - 9
     - Q(1,0), Q(1,1)
     - 0
     - 0
   * - 11
     - Q(1,2), Q(1,3)
     - 1
     - 0
   * - 12
     - R(0,1), R(0,2)
     - 0
     - 0
   * - 13
     - Q(0,0), Q(0,1)
     - 0
     - 0
   * - 15
     - Q(0,2), Q(0,3)
     - 1
     - 0

Reads are never refused or delayed, so no two detect engines may read one SRAM in the same
cycle. With one pipe the engine's tones start at least 17 cycles apart and never overlap. With
two or three pipes, data starts are at least 8 cycles apart. Two engines that overlap are then
8 to 15 steps apart, so one reads SRAM 1 while the other reads SRAM 0, and no third engine
overlaps them. Closer starts cannot be served at three pipes, because a bank's two SRAMs give
at most two words a cycle and three engines that overlap for four cycles need three reads in one
of them. A third pipe therefore adds factoring rate but no detection rate.

Factor words are written between the reads. A factor engine's word waits in its queue while its
SRAM is read. With one pipe the layout keeps each SRAM read for at most two cycles in a row.

With two or three pipes a detect engine keeps an SRAM for three cycles in a row (steps 3 to 5 and
11 to 13), and while data tones start every 8 cycles on one bank each of its SRAMs is free in only
two cycles of eight, 0.25 words a cycle. An engine writes 6 words into each SRAM of a bank every
60 cycles, so three engines that all write the bank that is read need 0.3 words a cycle from each
of its SRAMs, more than it has free. Of the engines whose words need one SRAM, the first claim
moves to the next engine every cycle, so that no queue is left behind the others. With two or
three pipes ``tone_input`` lets no first beat in while a word queue holds 14 words or more, or
while a word has been refused for 16 cycles in a row (the admission hold). Tones already let in
are detected as usual, so the result timing and the latency stay as they are and only
``tone_ready`` stays low for longer. The store hands no tone to an engine that already holds four.

Factor word bounds
~~~~~~~~~~~~~~~~~~

An engine pushes the words of a tone into its queue 78, 84 and 88 cycles after the tone's start
(words 8, 0 and 1 from final row 0), 107, 113 and 117 (words 9, 2 and 3), 138, 142 and 146 (words
10, 4 and 5) and 167, 171 and 175 (words 11, 6 and 7), each in the cycle of the last entry that the
word takes (section Factor engine). An engine's tones start at least 60 cycles apart, so in any
``d`` consecutive cycles it pushes at most ``P(d)`` words:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``d``
     - ``P(d)``
   * - 1
     - 2
   * - 11
     - 6
   * - 60
     - 12
   * - 71 to 89
     - 18
   * - 120
     - 24

With one pipe the detect engine reads an SRAM for at most two cycles in a row, so the word at the
head of the queue is written within three cycles and, while words wait, at least one is written in
every three cycles. ``d`` cycles after the first word of a spell in which the queue is not empty,
the queue holds at most ``P(d + 1) - floor(d / 3)`` words. That is never more than 3 (at ``d`` = 8,
10 and 11, for example 6 - 3 at 11), so the queue of 3 words never overflows. Word 7 of a tone has
at most two words ahead of it and is written by cycle 184 after the tone's start, and the tone
leaves the store's record of the engine at 186. The engine takes a tone only after the last channel
read of the tone before, 33 cycles after that tone's start, and its tones start 60 cycles apart, so
a fifth tone is handed to it no sooner than 214 cycles after the first one's start, and the record
of four tones never overflows.

With two or three pipes (``N`` = ``PIPES``), let a push in cycle ``t`` fill the queue of engine
``e`` from 13 words or fewer to 14 or more, which starts an admission hold. A data tone reads the
banks from 2 to 17 cycles after it is handed to a detect engine, and data tones are handed out at
least 8 cycles apart, so at most three that were handed out by ``t + 1`` still read after ``t``. At
most two more start later, because the tone queue holds the beats of two tones, its room counts a
beat that is on its way, and no first beat is let in during the hold. Engine ``e`` has the first
claim in every ``N``-th cycle, and in such a cycle its head word is written unless a read holds its
SRAM. Of ``e``'s claims during the 16 read steps of one tone, at most 5 meet a read at three pipes
and 8 at two, so the five tones refuse at most ``R`` = 25 (three pipes) or 40 (two pipes) of them.
After the cycles ``t`` to ``t + d - 1`` the queue therefore holds at most
``13 + P(d) - max(0, floor((d - 1) / N) - R)`` words. That is largest at 13 + 18 = 31 words,
for ``d`` from 71 to 78 at three pipes and to 82 at two, and it falls after that, since ``e``'s claims come
every ``N`` cycles and its words 0.2 a cycle. A queue that falls below 14 words and fills again
starts from 13 words in a new hold, so the queue of 32 words never overflows, at two pipes as at
three.

A word that is refused for 16 cycles in a row also starts a hold, and it is written within
``N (R + 1)`` more cycles (78 at three pipes, 82 at two). No word therefore waits at the head of its
queue for more than 98 cycles, and none stays in the queue for more than 31 x 98 = 3,038 cycles,
the bound on ``S`` in Refresh and bank rules. The
store hands no tone to an engine whose record holds four tones, so the record never overflows.

Back-pressure
~~~~~~~~~~~~~

When ``result_ready`` stays low, the result buffers fill, the partitions hold ``tone_ready``
low and the corner turn stops dispatching. A symbol is dispatched whole or not at all, so the
next symbol that needs a busy bank is dropped and counted in ``BUSY_DROPS``. No word of a
symbol whose dispatch has started is lost.

Drops can go on after ``result_ready`` returns high. A pilot symbol that the stall held back is
dispatched late, and its refreshes may still run when the next pilot symbol arrives. That
symbol's tones then meet the refreshes in tone order and each waits until its own refresh has
read the channel (Refresh and bank rules), so the symbol moves at the engine's 60 cycles a tone
instead of 8 and delays the symbols behind it. Its own refreshes hold the next pilot symbol in
the same way from about seven tones further on, since the refreshes of one pilot symbol take
32 x 60 = 1,920 of the 2,304 cycles between pilot symbols. The first hold cannot start before
about tone 6, since the pilot symbol before takes 254 cycles to dispatch, and one that starts
early enough for a fourth hold makes the second so long that the third pilot symbol is dropped,
which ends the chain. With the stream running without gaps, the last symbol that can be dropped
as busy is therefore the third after the third held pilot symbol, 5,760 cycles after the first
held one starts its dispatch. For three holds that start comes at most about 550 cycles after
``result_ready`` returns high, so a symbol can be dropped as busy up to about 6,300 cycles after
``result_ready`` returns high.

Result merge
------------

``result_merge`` takes the partitions' words in tone order, tone ``k`` from partition
``k mod 4``, and drives the result port through a two-entry skid buffer, adding
``result_symbol`` from the queue that the corner turn fills. ``result_ready`` feeds only the
skid buffer's registers.

Configuration
-------------

``axi_config`` holds the AXI4-Lite slave and the configuration registers in the AXI clock
domain, and the status counters in the core domain. Every crossing between ``clk`` and the AXI
clock is synchronous, since the AXI clock is ``clk`` divided by two, and is timed. The core
loads its shadow copies when the corner turn starts a pilot symbol.

Revision 0x02 (release 1.2, ``ID`` 0x4D525802) adds one function to revision 0x01. A write to
``CUT_DROPS``, ``BUSY_DROPS`` or ``RESYNC_COUNT`` accepted on AXI edge ``A`` takes its value out
of the counter on core edge ``A + 2``, the next core edge where the AXI clock rises. The counter's
own count of that edge is made first and held at 65,535 as in revision 0x01, and the value is
then subtracted, stopping at 0 (interface, Counter subtraction). The counters keep their reset by
``rst_n`` alone. Release 1.2 is an ECO of the release 1.1 top's routed layout, so the partition
and the clock tree stay as release 1.1 built them and the top's unchanged cells keep their places.

Counter take
~~~~~~~~~~~~

The write registers of ``axi_config`` (``write_done``, ``write_word``, ``write_value`` and
``write_strobe``) load on every AXI edge, so an accepted write stands in them from ``A`` to
``A + 2``. A counter takes the write on a core edge at which ``write_done`` is high,
``write_word`` is its address and the divider register ``axi_clock_high`` is low, which is the
case before every core edge where the AXI clock rises (``take_edge``). On every other edge the
counter takes its release 1.1 next count. The take is built from four modules at the top:

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Module
     - Instances
     - Function
   * - ``count_take``
     - one, ``u_count_take``
     - Decodes the write, zeroes each byte of the value whose strobe is low, and gives two
       results for the addressed counter: ``taken`` with the counter's own increment of the
       edge (``cut_increment`` for ``CUT_DROPS``, none for the others) and ``taken_counted``
       with an increment of 1. A write takes from one counter at a time, so the three counters
       share it.
   * - ``count_update``
     - two, in ``count_take``
     - Computes ``max(0, min(65535, count + increment) - value)``. The three terms are reduced
       to two by a carry-save stage and added with a parallel-prefix carry of five levels.
   * - ``take_pick``
     - one each for ``BUSY_DROPS`` and ``RESYNC_COUNT``
     - Picks ``taken_counted`` where the counter counts one on this edge and ``taken``
       otherwise. It finds the count by comparing bit 0 of the counter's next count without a
       take with bit 0 of the counter, since a counter held at 65,535 counts nothing.
   * - ``take_replace``
     - one each for the three counters
     - Puts the take's result in place of the counter's next count on the edge of the take.

``CUT_DROPS`` needs no ``take_pick``, because its increment is already a register
(``cut_increment``) when the edge begins. For the other two counters the event of the edge only
chooses between two finished results, so it stays off the adder's path.

The write registers are clocked by the AXI clock and the counters by the core clock. Both clocks
are synchronous, so the crossing has no synchronizer. The counters use the write registers only
on core edges where the AXI clock rises, and the registers load only on those edges, so a value
is used on the second core edge after it was loaded. The paths from the four write registers to
the counters are therefore two-core-cycle paths for setup, and hold is still checked at the
launching edge. The functional constraints of the level ``bullace_mrx_eco1`` declare them as a
multicycle path with that reason. ``take_edge`` itself comes from the divider register and
stays a single-cycle path. The multicycle path rests on one premise, that the four
write registers never change on a core edge where the AXI clock falls. It holds by construction,
since the AXI clock rises only on the core edges where the divider register rises. A testbench
assertion of the premise was written and seen to fail when a register was forced to change on such
an edge, but the sign-off command rejects a bench that reads signals inside the design, so the
assertion is not part of the bench. The bench's takes aimed at every edge around the subtraction
check the outcome that the premise gives.

While a core reset stops the AXI clock, ``axi_clock_high`` stays low, so every core edge is a take
edge. A write that the reset catches between ``A`` and ``A + 2`` stays in the write registers, and
the counter takes it on release edges 8, 9 and 10, until the AXI clock rises again. The counter
has left reset at 0 after release edge 7 and can make no count before release edge 11, so each
of these takes leaves 0, which is the outcome that the interface gives. The write registers do
not change while the clock is stopped, so the premise holds.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 10

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``, southwest corner
     - 6.666 ns
     - func
   * - ``axi_clk``
     - divide by two from ``clk``, on the clock mux after the divider register
     - 13.332 ns
     - func
   * - ``axi_aclk``
     - forwarded on the output port ``axi_aclk``
     - 13.332 ns
     - func
   * - ``clk``
     - port ``clk``, scan shift
     - 40 ns
     - shift

The divider sits beside the AXI logic in the north. In test mode the clock mux selects ``clk``
for the AXI registers. Each reset is sampled by its own clock through a two-register
synchronizer, so it both asserts and releases on a clock edge. The divider is cleared by the
core reset alone, on a rising edge of ``clk``, so the AXI clock always ends a high phase at its
full length and never sends a short pulse to its registers or to the AXI master. The AXI reset
runs on the AXI clock, which keeps running through it, and clears the configuration registers
on one edge, so a shadow load in the core sees either the old or the reset values, never a mix.
In test mode both resets bypass their synchronizers so that the tester controls them.

The synchronized core reset reaches each region of the core through a reset pipeline
(``reset_pipeline``) of five plain registers, each sampling the one before, so that the reset
asserts and releases through the same depth. Every region has the same depth, so the whole core
enters and leaves reset on the seventh edge of ``clk`` after ``rst_n`` changes, and the result port
and the core's copies read by the AXI side change only on that edge. The five stages are spread
evenly along the line from the synchronizer to the centre of the region's loads, about a millimetre
apart on the longest lines. The synchronizer's net therefore reaches the first stage of all nine
pipelines at its data pin and its test-mode bypass, 18 loads, and placement buffers it like every
net over the library's fan-out limit. The depth is set by the farthest loads, the merge queues in
the strip east of the partitions, which lie 3.3 to 4.9 mm of Manhattan distance from the
synchronizer at the southwest corner. Every pipeline runs on the core clock, which reaches its
registers level with the FFT's and the partitions' own, since a register on ``clk`` itself would
take the clock at the root of the tree, over 2 ns ahead of every other register. The last stage
is split into equal copies where a region's loads lie apart, each clearing its own share, and no
region has more than four copies, so that no stage drives more than eight loads.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 32

   * - Instance
     - Region
     - Clock
     - Copies of the last stage
   * - ``u_reset_fft``
     - FFT
     - core
     - 2: the SRAM stages 0 and 1, the rest
   * - ``u_reset_sample_input``
     - sample input
     - core
     - 1
   * - ``u_reset_corner_turn``
     - corner turn
     - core
     - 4: the link to partition p, the rest of the corner turn with copy 1
   * - ``u_reset_result_merge``
     - result merge
     - core
     - 4: the queue of partition p, the rest of the merge with copy 1
   * - ``u_reset_axi``
     - the core's copies on the AXI side and the divider
     - core
     - 1
   * - ``u_reset_partition0`` to ``u_reset_partition3``
     - ``rst_n`` of each partition
     - core
     - 1

The core clock is the top's free-running gate on ``clk``. A pipeline's registers are
``stage[0]`` to ``stage[3]`` along the line and ``final_stage[c]`` for copy ``c``. The AXI
region's copy stops the divider on a clock edge and also feeds the divider's own reset
synchronizer (``u_divider_reset_sync``), which stands outside the clock and reset logic so that
it is placed with the divider under the AXI pins. Each
partition takes its pin through its own two-register synchronizer, which the pin clears at once
and which releases two edges after it, so the logic inside the partitions leaves reset on the
ninth edge.

The stages have no reset of their own and lie on the scan chains. In test mode each stage passes
its input on, so every region takes the level of ``rst_n`` as the tester drives it, and shifting
the chains never resets a region at random. On leaving test mode with ``rst_n`` low, one edge with
``scan_en`` low fills every stage with the reset.

The FFT's registers that have a reset clear as soon as the FFT's copy of the reset falls, without
a clock edge, and the FFT's clock gate is enabled while that copy is low, so a core reset clears
them whether or not samples arrive.

Registers whose content no output uses before valid data reaches them have no reset: the FFT's
register delay lines, the data words of its butterfly stages and its complex multiplier, and the
merge's boundary words, which a queue takes only with its own cleared flag. The words that a reset
leaves in the FFT leave it ahead of the first symbol, like those of its SRAM delay lines. The core
reset needs at least 16 cycles of ``clk`` for the handshakes to settle. Every region sees it seven
edges later and at least 15 cycles long, since the synchronizer can take the fall one edge late.
The AXI reset needs at least 4 cycles of the AXI clock with the core out of reset.

Every register is a scan register. There are 20 chains, four in the top's own logic and four
in each partition. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with
the test enable on ``scan_en``. Each factor engine, detect engine and the FFT have a gate.

The chains are stitched in layout by location, and within a chain the registers of each clock
branch are taken together. A branch is the source of a register's clock (``clk``, a clock gate
or the AXI clock mux) and, at the top, the trunk that the clock structure gives it (the result
merge, the divider and the rest of the core clock). Where a chain passes from one branch to
another, a lockup latch (``sg13g2_dllrq_1``, reset tied inactive) is placed beside the last
register of the first branch and clocked with it. The latch is transparent while that clock is
low, so the bit launched at a rising edge reaches the next register half a cycle later and holds
through the next rising edge, whatever the skew between the branches. It adds no shift cycle.
A chain never leaves the first stage of a synchronizer through a latch, and never ends on that
stage or on the divider. The latches feed only scan data inputs, so they take no part in the
functional mode.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 40 10 25

   * - Use
     - Macro
     - Count
     - Wrapper
   * - FFT delay lines (256 and 128 words)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - ``sram_2p_256x32``
   * - Corner-turn banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - ``sram_2p_256x32``
   * - Channel store, per partition
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - ``sram_1p_256x48``
   * - Factor banks, per partition
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - ``sram_1p_256x48``

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs inactive and the bit masks to
all ones. Neither port of a two-port SRAM reads an address in the cycle that the other port
writes it, since the macro has no collision handling. Each read data word goes straight into a
register beside the macro, because the read access takes up to 5.5 ns at the slow corner. A
word of the channel and factor SRAMs holds two complex numbers of 12 plus 12 bits. A tone has
8 words of H, 8 of Q1^H and 4 of R, and a factor bank spreads each tone's 12 words over both
of its SRAMs, 6 in each.

Clocking and port timing
------------------------

Of the 6.666 ns period, 0.2 ns goes to uncertainty, about 0.3 ns to the 5% derates, 0.18 ns to
scan registers and 0.5 ns to clock-to-output and setup, which leaves about 5.4 ns of logic and
wire. The RTL aims at 4.8 ns a stage before placement, so a stage holds at most two CORDIC
micro-rotations or one 16-bit carry chain of the cancellation loop. An SRAM read path has no
logic after the macro: 5.35 ns of access, derated to 5.62 ns, plus 0.29 ns of setup and 0.2 ns
of uncertainty, leaves about 0.5 ns for the wire to the capture register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget (slow corner, from the mean clock arrival at the registers)
   * - ``sample_*``
     - 2.7 ns input delay
   * - ``result_*`` outputs
     - 3.0 ns output delay
   * - ``result_ready``
     - 3.0 ns input delay
   * - ``axi_*``
     - 6.7 ns each way, against the ``axi_aclk`` pin
   * - every port in shift mode
     - 10 ns each way
   * - partition ports
     - each side owns half of the period

The clock tree keeps insertion delay at most 5.1 ns and skew at most 0.8 ns over every
flip-flop and SRAM clock pin of ``clk`` in both levels, at the slow corner with OCV. The plan is
2.2 ns of top trunk to the four partition clock pins, matched within 50 ps, 1.8 ns inside a
partition, and the top's own registers delayed on the common trunk to meet the partitions'
leaves, which gives about 4.0 ns of insertion and 0.5 ns of skew. SRAM clock pins are balanced
with the registers, and SRAM input hold (up to 1.08 ns at the slow corner) is met with delay
cells.

Floorplan
---------

The die is a 3:2 rectangle of at most 3240 x 2160 um (7.0 mm2) with a 40 um power ring on
each side, so the core is 3160 x 2080 um. Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x (um)
     - y (um)
   * - Top logic: input, FFT, corner turn, AXI, clocks
     - 40 to 800
     - 40 to 2120
   * - Partition 0
     - 810 to 3150
     - 40 to 547.5
   * - Partition 1
     - 810 to 3150
     - 557.5 to 1065
   * - Partition 2
     - 810 to 3150
     - 1095 to 1602.5
   * - Partition 3
     - 810 to 3150
     - 1612.5 to 2120
   * - Result merge
     - 3160 to 3200
     - 40 to 2120

The partitions are 2340 x 507.5 um, placed R0 in one column. The channels between partitions 0
and 1 and between 2 and 3 are 10 um and carry only the top's power straps. The channel between
partitions 1 and 2 is 30 um and has placement rows for every signal between the region west of
the partitions and the result merge. These are the clock branch and the reset line of the merge,
scan enable, test mode, the scan chain's hops, and the symbol queue that the corner turn
fills (``queue_push`` and the 8-bit ``queue_number``). No signal crosses the other two channels,
since each partition's west edge faces the corner turn and its east edge the result merge.

The clock branch to the result merge is the longest clock path of the design, about 5 mm. From
the root at the southwest corner it runs about 1.0 mm north up the logic band west of the corner
turn's east SRAM column, about 3.1 mm east through the channel, and up to 1.0 mm more along the
merge strip. It is a trunk of buffers at most 700 um apart as far as the strip, then a binary
tree of 16 taps down the strip with leaf buffers of up to eight registers each. Like every
branch it is padded at its head, so that the merge's registers take the clock level with the
top's other registers.

In the top region the six SRAMs (702.8 x 137.0 um) stand on their side, two to a column, from
115 to 1521 um: the FFT's at the west edge with their pins facing east, the corner turn's two
banks in the middle and at the region's east edge with their pins facing west. The logic fills
the two columns between them and the area north of the SRAMs, where the AXI logic sits under
the north pins. Wires from one logic column to the next cross an SRAM on Metal5, whose tracks run
across it. The clock and reset logic sits at the southwest corner, below the SRAMs. The channel
between partitions 1 and 2 holds at most 20% cells.

The result merge's strip is cut across into five fences. Each partition's boundary registers and
queue stand beside that partition's result pins, and the turn, the skid buffer and the symbol queue
stand in the middle, from 881 to 1312 um, beside the result port. The merge's logic follows its
registers. The strip offers about 140 upright tracks, and a merge spread over its whole height
needed 200.

Long nets of the top are designed rather than left to repair. Each region's reset stages stand on
the way from the core reset synchronizer to the region, about a millimetre apart, and each copy
of a last stage in the middle of the registers that it resets. A stage on the way to the result
merge crosses the channel between partitions 1 and 2 on the channel's repeaters. The nets on
the partitions' ``tone_*``, ``cfg_*``, ``scan_in*`` and ``scan_out*`` pins carry ``sg13g2_buf_4``
repeaters at most 400 um apart along each net, and the links' shared data nets and registered
ready fan-out keep their designed buffers. None of these cells is resized by later repairs, since
the repairs after the clock tree had left the same nets on chains of ``sg13g2_buf_1``. The
repeaters of the nets that cross the channel between partitions 1 and 2, and the clock trunk to the
result merge, stand locked on the channel's inner rows, with the channel's 20% blockage cut around
them, since the legalizer counts no rows under a blockage and had moved them all to the channel's
east end. Only buffers stand between a partition pin and its register, and no register is added on
a link, so its cycle timing and the half period that each side owns are unchanged. Before the clock tree is
built, placement takes the designed clock arrival of the FFT's clock gates (1.35 to 1.93 ns) and
of the partitions' registers (2.68 ns) against the top's registers (2.73 ns), read off a routed
layout with the channel's trunk in place, and the routed clock slew at every register (0.08 ns), all
at the slow corner, so that only the offsets between branches move a path. The registers of the
FFT, the result merge and the rest of the top reach the clock within 0.1 ns of each other on that
layout and take no arrival of their own.

In a partition, every net whose first global route is longer than 200 um is given twice the
spacing on every layer, and the partition is routed again with that rule, so that the wire
estimate from global routing and the extraction see the same free tracks beside it. A net that
grows past 200 um only after that has no rule, and is compared with the extraction among the long
nets all the same.

Inside a partition factor bank A fills the east part of the north edge and factor bank B the
east part of the south edge, under bank A, and the channel SRAM stands on the north edge just
west of bank A. Every SRAM's pins face the middle of the partition (north row R0, south row MX,
since the pins are on the macro's lower edge). West of the banks the rows run the full height of
the partition, and the factor engine, over half of the cell area, is placed there. Tone input and
estimation sit under the east end of the channel SRAM, beside its pins, and the detect engine and
result output in the band between the banks, the result output at the east end. The clock pin is
at the middle of the west edge. Partitions route signals on Metal1 to Metal5, with their power grid on
Metal5 and TopMetal1 and their power pins on TopMetal1. The top routes signals up to TopMetal1
and uses TopMetal2 for power alone. In a partition the SRAMs' Metal4 supply pins are crossed by
Metal5 straps 2 um wide at a 20 um pitch. The top's SRAMs stand on their side, so their Metal4
pins run east to west, parallel to Metal5. They are crossed by TopMetal1 straps 2 um wide at a
20 um pitch, with vias through Metal5, which keeps Metal5 free for the wires that cross the SRAMs.
TopMetal2 lines wider than 5 um keep 5 um from any neighbour that they run beside for over
50 um. The static IR drop limit of 3% is shared as 1.5% at the top and 1.5% in a partition.

Area
~~~~

A partition of 2340 x 507.5 um is 1.188 mm2. Its five SRAMs with 10 um halos take 0.390 mm2,
and 62% of the remaining 0.797 mm2 is 0.494 mm2 of cells, about 24,700 cells at 20 um2 with
scan. The top region of 760 x 2080 um less its six SRAMs with halos leaves 0.952 mm2, 0.59 mm2
of cells at 62%. The measured sizes are recorded with each run.
