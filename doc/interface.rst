Bullace-MRX interface
=====================

This document gives every port and register of the two levels, ``bullace_mrx`` and
``detect_partition``, with the rules that a testbench needs to check them. Arithmetic and
timing inside the block are in the specification (Bullace-MRX specification).

It describes revision 0x02 of the block (release 1.2), in which a write to a drop or
resynchronisation counter subtracts from it. Revision 0x01 (release 1.1) differs only where the
register section says so.

Conventions
-----------

All ports of both levels are synchronous to ``clk`` except ``rst_n``, ``axi_aresetn`` and the
AXI4-Lite port, which is synchronous to the forwarded clock ``axi_aclk``. A transfer on a
valid/ready port happens on a rising edge of its clock at which both valid and ready are high.
Numbers in data words are two's complement unless the table says unsigned. Bit 0 is the least
significant bit.

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 8 63

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 150 MHz. Placed at the southwest corner.
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, asynchronous to ``clk`` (see Resets).
   * - ``sample_valid``
     - in
     - 1
     - west
     - One sample of each of the four streams is present. High on at most every second cycle.
   * - ``sample_sync``
     - in
     - 1
     - west
     - With ``sample_valid``: this sample is the first prefix sample of a pilot symbol.
   * - ``sample_frame``
     - in
     - 1
     - west
     - With ``sample_sync``: this pilot symbol is the first of a pilot sequence (rotation 0).
   * - ``sample_data``
     - in
     - 48
     - west
     - Stream ``j`` is bits ``12j+11`` to ``12j``, signed 12 bits.
   * - ``result_valid``
     - out
     - 1
     - east
     - A result word is present.
   * - ``result_ready``
     - in
     - 1
     - east
     - The receiver takes the result word. Feeds only the output skid buffer.
   * - ``result_last``
     - out
     - 1
     - east
     - With ``result_valid``: the word is tone 127, the last of its symbol.
   * - ``result_symbol``
     - out
     - 8
     - east
     - With ``result_valid``: the symbol number of the word, unsigned, modulo 256.
   * - ``result_data``
     - out
     - 40
     - east
     - Decisions in bits 15:0 and weights in bits 39:16 (see Result word).
   * - ``axi_aclk``
     - out
     - 1
     - north
     - AXI4-Lite clock, ``clk`` divided by two. Stopped low while the core is in reset.
   * - ``axi_aresetn``
     - in
     - 1
     - north
     - AXI reset, active low, asynchronous to ``axi_aclk`` (see Resets).
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - north
     - AXI4-Lite slave: ``awaddr`` 12, ``awprot`` 3, ``awvalid``, ``awready``, ``wdata`` 32,
       ``wstrb`` 4, ``wvalid``, ``wready``, ``bresp`` 2, ``bvalid``, ``bready``, ``araddr`` 12,
       ``arprot`` 3, ``arvalid``, ``arready``, ``rdata`` 32, ``rresp`` 2, ``rvalid``, ``rready``.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode. Low in functional mode. High: ``clk`` clocks the AXI registers and the resets
       bypass their synchronizers and the core reset's stages.
   * - ``scan_in``
     - in
     - 20
     - south
     - Scan chain inputs. Chains 0 to 15 run through partitions 0 to 3 (four each), chains 16
       to 19 through the top's own logic.
   * - ``scan_out``
     - out
     - 20
     - south
     - Scan chain outputs, in the same order.

Every top input and output is registered at the pin. Port timing is in the specification
(Clocking and port timing).

Sample port
~~~~~~~~~~~

The front end sends 288 samples per symbol on each stream, a 32-sample cyclic prefix and 256
useful samples, with ``sample_valid`` high every second cycle while a symbol is sent. A gap in
``sample_valid`` is allowed anywhere. ``sample_sync`` is high with the first prefix sample of
every fourth symbol, the pilot symbol, and the block counts samples from there.
``sample_frame`` is high with ``sample_sync`` on the first pilot symbol of each sequence of
four pilot symbols (every sixteenth symbol). ``sample_sync`` and ``sample_frame`` are ignored
when ``sample_valid`` is low, and ``sample_frame`` is ignored without ``sample_sync``.

The block classifies each ``sample_sync`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - On the sample where the count expects a pilot symbol to start
     - Normal. If ``sample_frame`` is high and the pilot count is not 0, it is a resynchronisation.
   * - On any other sample (early or late)
     - Resynchronisation: the symbol being received and the symbol still inside the FFT are
       dropped and counted in ``CUT_DROPS`` (Counting edges), and framing restarts on this
       sample.
   * - Missing where a pilot symbol is expected
     - Ignored. The count goes on and the symbol is taken as a pilot symbol.
   * - First ``sample_sync`` after reset
     - Starts framing. Samples before it are discarded.

If no sample arrives for 576 cycles, the stream has stopped. A symbol of which only part was
received is dropped and counted in ``CUT_DROPS``. The FFT is then flushed with zeros until the
last complete symbol has left it, and that symbol is detected normally. With ``P`` the edge of
the last sample before the stop and ``u`` the number of useful samples of the dropped symbol (0
when none arrived or no symbol was cut), the flush pushes one zero word after each of edges
``P + 577`` to ``P + 1088 - 2u``. A useful sample on any of these edges collides, and a
``sample_sync`` on any of them is a resynchronisation (Counting edges). Samples from edge
``P + 1089 - 2u`` on are taken as after any other gap. When samples return without
``sample_sync`` they continue the count as if no gap had occurred.

Result port
~~~~~~~~~~~

Each data symbol gives exactly 128 result words, tones 0 to 127 in order, and ``result_last``
is high on tone 127. Pilot symbols give no result words. ``result_symbol`` is the number of the
symbol, the value of ``SYMBOL_COUNT`` (Registers) before the symbol started, modulo 256, so
pilot and dropped symbols are counted too. A gap in ``result_symbol`` between two data symbols
other than the pilot symbol shows a dropped symbol. ``result_valid`` stays high and the word stays
unchanged until it is taken. ``result_ready`` may be low for any time. Back-pressure reaches
the corner-turn buffer, which drops a whole symbol and counts it in ``BUSY_DROPS`` when that
symbol's bank is still being read (specification, Back-pressure). No word of a symbol that has
started to leave is ever dropped.

Result timing
~~~~~~~~~~~~~

Edges below are rising edges of ``clk``, counted from the edge that transfers the first
prefix sample of data symbol ``n`` (``sample_valid`` high). A word is presented on the edge
after which ``result_valid`` is high with it. When ``result_ready`` stays high and symbol
``n`` and the symbol after it are received without a gap (a sample every second cycle), the
word of tone ``k`` of symbol ``n`` is presented on edge

    1219 + 17 (k div 4) + 2 (k mod 4)

so the four tones that the partitions return together leave two cycles apart, and a group
leaves every 17 cycles. The timing does not depend on the configuration or the data. It
holds for a symbol whose last word the FFT releases while the next symbol arrives, and not
for one that a stop flushes out, nor while ``result_ready`` is low, when the words only keep
their order.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3:0
     - Decision of layer 0: bits 1:0 the in-phase level, bits 3:2 the quadrature level
   * - 7:4, 11:8, 15:12
     - Decisions of layers 1, 2, 3, coded alike
   * - 21:16
     - Weight of layer 0, unsigned 6 bits
   * - 27:22, 33:28, 39:34
     - Weights of layers 1, 2, 3

A level code ``c`` stands for the amplitude ``2c - 3``, so 0, 1, 2 and 3 are -3, -1, +1 and +3.
A tone without valid factors (tone 0, and every tone until its channel has been measured after
a reset or resynchronisation) gives all decisions and weights zero. When ``DETECT_ENABLE`` is 0
every word is zero.

AXI4-Lite port
~~~~~~~~~~~~~~

The port is a 32-bit AXI4-Lite slave with a 12-bit byte address. ``awprot`` and ``arprot`` are
ignored. Address bits 1:0 are ignored. The slave takes one write and one read at a time.
``awready`` and ``wready`` rise on an AXI edge at which ``awvalid`` and ``wvalid`` are high and no
write or response is pending, the edge that takes the previous response included, and the write
is accepted on the next AXI edge. ``arready`` is high while no read response is waiting. A write
to a configuration register updates it on the edge that accepts it, honouring ``wstrb`` byte by
byte, and ``bvalid`` rises on the next edge. A write to a counter takes its value out of the
counter on that next edge, two core edges after the accepting edge (Counter subtraction).
``rvalid`` rises on the edge after the read is accepted, with the value that the register held on
the accepting edge. For a status register that value is its AXI copy (Counter subtraction).

Core edges are rising edges of ``clk``. ``axi_aclk`` rises on every second core edge (an AXI
edge) and falls on the others, so an AXI edge ``A`` is followed by the falling edge ``A + 1``
and the next AXI edge ``A + 2``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - A read and a write to one register accepted on the same edge
     - The read returns the value before the write.
   * - A write to a configuration register during a symbol
     - The register changes at once. The core uses the new value from the next pilot symbol
       whose copies load after the accepting edge (Configuration timing).
   * - A counter increments on the edge that a read of it is accepted, or on the core edge
       before
     - The read returns the value before the increment.
   * - A counter subtraction and increments of the same counter on one core edge (``A + 2``)
     - Both apply. The increments are added first and the sum is held at 65,535, then the value
       is subtracted, stopping at 0. An increment is lost only where the counter is held at
       65,535, as in revision 0x01.
   * - Increments of a counter on ``A`` or ``A + 1``, between a write to it and its subtraction
     - The increments are in the counter that ``A + 2`` subtracts from, so they stay in it
       unless the value takes them out.
   * - A subtraction larger than the counter plus its increments of that edge
     - The counter becomes 0.
   * - Increments that take a counter past 65,535 on the edge of a subtraction
     - The sum is held at 65,535 before the subtraction, so the counter becomes 65,535 less the
       value.
   * - A read of a counter accepted on the same AXI edge ``A`` as a write to it
     - The read returns the value before the subtraction.
   * - A read of a counter accepted on ``A + 2``, the edge of the subtraction
     - The read returns the value before the subtraction, since the copy that it returns was
       taken on ``A + 1`` from the counter before that edge.
   * - A read of a counter accepted on ``A + 4`` or later
     - The read returns the value after the subtraction, with the counts made up to two core
       edges before the read's own edge.
   * - The AXI copies taken on ``A + 1`` and ``A + 3``, on either side of the subtraction
     - The copy of ``A + 1`` holds the counter before the subtraction. The copy of ``A + 3``
       holds it after, with the increments of ``A + 2``.
   * - A write to ``ID``, ``STATUS`` or ``SYMBOL_COUNT``
     - ``OKAY``, write ignored.
   * - A counter write offered in the first AXI cycle after an AXI reset ends
     - ``awready`` and ``wready`` rise on the AXI edge that ends that cycle and the write is
       accepted on the next AXI edge ``A``. It subtracts on ``A + 2`` as in operation.
   * - A counter write offered in the first AXI cycle after a core reset ends, which starts on
       release edge 10 (Resets)
     - Accepted on release edge 14 and subtracted on release edge 16 as in operation, from a
       counter that left reset at 0 after release edge 7 and holds the counts made since then.
   * - ``rst_n`` alone during a counter write, the core reset taking effect on core edge ``A - 1``
       or earlier
     - The AXI clock stops before ``A``, so the write is not accepted during the reset. A write
       that was waiting with ``awready`` high is accepted on release edge 10 and subtracted on
       release edge 12 as in operation.
   * - ``rst_n`` alone, the core reset taking effect on ``A`` or ``A + 1``
     - The counter is cleared on that edge. The AXI clock stops low after ``A + 1`` and does not
       rise on ``A + 2``, so the write waits in the AXI port through the reset. The counter
       leaves reset at 0 after release edge 7 and the write reaches it on release edges 8 to 10,
       before the earliest count after a reset (release edge 11), so the counter reads 0.
       ``bvalid`` with ``OKAY`` rises on release edge 10.
   * - ``rst_n`` alone, the core reset taking effect on ``A + 2`` or later
     - The subtraction applies on ``A + 2`` and the counter is then cleared by the reset.
       ``bvalid`` rises on ``A + 2`` as in operation.
   * - ``axi_aresetn`` alone during a counter write, the AXI reset taking effect on ``A``
       (``axi_aresetn`` falling between AXI edges ``A - 4`` and ``A - 2``)
     - ``awready`` was high on ``A``, but the reset clears the write before ``A + 2``, so it is
       ended without a response and nothing is subtracted. The counter keeps its value and its
       counts.
   * - ``axi_aresetn`` alone, the AXI reset taking effect on ``A + 2`` or later
     - The subtraction applies on ``A + 2``, since the counter takes it on the core edge before
       the reset reaches the AXI registers. A response that was not yet taken is lost.
   * - Read or write of an unmapped address
     - ``SLVERR``, write ignored, read data zero.

The AXI clock is stopped while the core is in reset, so no transfer takes place then. After
``rst_n`` rises, ``axi_aclk`` first rises on the tenth rising edge of ``clk`` and then on
every second edge, so the first AXI cycle after a core reset starts there. While
the AXI domain is in reset, ``awready``, ``wready`` and ``arready`` are low and ``bvalid`` and
``rvalid`` are low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D525802
     - Block identifier (bits 31:8, 0x4D5258) and revision (bits 7:0, 0x02).
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 ``DETECT_ENABLE``. Other bits read 0.
   * - 0x008
     - ``NOISE``
     - RW
     - 0x00000006
     - Bits 11:0 ``SIGMA``, unsigned, the noise term of the MMSE matrix in channel units.
   * - 0x00C
     - ``PILOT_GAIN``
     - RW
     - 0x000000F0
     - Bits 7:0 ``GAIN``, unsigned with 6 fraction bits, the channel estimate scale.
   * - 0x010
     - ``LEVEL``
     - RW
     - 0x00000020
     - Bits 11:0 ``LEVEL``, unsigned with 8 fraction bits, the data level in channel units.
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``FRAMED``: framing has started. Bits 2:1 ``PILOT_COUNT``, the rotation of the
       last pilot symbol.
   * - 0x024
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - Symbols started since framing began, 32 bits, wrapping. A resynchronisation does not
       restart the count.
   * - 0x028
     - ``CUT_DROPS``
     - RW
     - 0
     - Symbols dropped at a stop or resynchronisation, 16 bits, saturating. A write subtracts.
   * - 0x02C
     - ``BUSY_DROPS``
     - RW
     - 0
     - Symbols dropped because their corner-turn bank was still being read, 16 bits,
       saturating. A write subtracts.
   * - 0x030
     - ``RESYNC_COUNT``
     - RW
     - 0
     - Resynchronisations, 16 bits, saturating. A write subtracts.

Bits of a field that the table doesn't list read 0 and ignore writes. The configuration
registers (``CONTROL``, ``NOISE``, ``PILOT_GAIN``, ``LEVEL``) are reset by ``axi_aresetn``
alone. The status registers are counted in the core domain and reset by ``rst_n`` alone. A write
to ``CUT_DROPS``, ``BUSY_DROPS`` or ``RESYNC_COUNT`` subtracts from the counter (Counter
subtraction), and a write to ``ID``, ``STATUS`` or ``SYMBOL_COUNT`` is answered ``OKAY`` and
ignored.

In revision 0x01 (release 1.1) ``ID`` reads 0x4D525801, and a write to ``CUT_DROPS``,
``BUSY_DROPS`` or ``RESYNC_COUNT`` is answered ``OKAY`` and ignored, so that only ``rst_n``
clears the counters. Every other register, port and timing rule is the same in both revisions.

Counter subtraction
~~~~~~~~~~~~~~~~~~~

Software takes counts out of ``CUT_DROPS``, ``BUSY_DROPS`` and ``RESYNC_COUNT`` by writing back
the value that it has just read. The value is ``wdata[15:0]``, with bits 7:0 taken as 0 when
``wstrb[0]`` is low and bits 15:8 taken as 0 when ``wstrb[1]`` is low. Bits 31:16 and
``wstrb[3:2]`` are ignored. The write is answered ``OKAY``.

A write accepted on AXI edge ``A`` subtracts its value on core edge ``A + 2``, the next AXI edge,
and not on the falling edge ``A + 1`` between them. On that edge the counter first makes its own
count of the edge as in revision 0x01, held at 65,535, and the value is then subtracted, stopping
at 0:

    next = max(0, min(65535, count + increments) - value)

where ``count`` is the counter before ``A + 2`` and ``increments`` are its counts of that edge
(Counting edges). Note the order. A counter at 65,535 with an increment on ``A + 2`` and a value
of 10 becomes 65,525, whereas holding only the final sum would give 65,526.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Counter before ``A + 2``
     - Increments on ``A + 2``
     - Value
     - Counter after ``A + 2``
   * - 65,535
     - 1
     - 10
     - 65,525
   * - 3
     - 1
     - 2
     - 2
   * - 1
     - 0
     - 5
     - 0

Every status register is read from an AXI copy. The copy is taken on each core edge where the AXI
clock falls, from the value before that edge. A read accepted on AXI edge ``R`` returns the copy
taken on ``R - 1``, so it shows every count made up to core edge ``R - 2`` and none made on
``R - 1`` or ``R``. Counts that arrive after the copy stay in the counter and show in the next
read, which is why a write subtracts instead of clearing.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Core edge
     - Counter write accepted on AXI edge ``A``
   * - ``A``
     - The write is accepted. A read accepted on the same edge returns the value before the
       subtraction.
   * - ``A + 1``
     - The AXI clock falls. The counter counts as usual, and the copy taken on this edge holds
       the counter before the subtraction.
   * - ``A + 2``
     - The counter is decreased by the value, after the increments of this edge. ``bvalid``
       rises. A read accepted on this edge returns the value before the subtraction.
   * - ``A + 3``
     - The copy taken on this edge holds the counter after the subtraction.
   * - ``A + 4`` and later
     - A read accepted on these edges returns the value after the subtraction.

An AXI reset that takes effect on ``A`` cancels the subtraction, and a core reset clears the
counters whatever the subtraction does. The table of requests that meet gives both edge by edge.

A written value is only right for the counts that it was read from, so software keeps to three
rules. It writes back a value from a read accepted after the response to its previous write to
that counter was taken, since a read accepted on ``A`` or ``A + 2`` of a write still holds the
value that the write takes out. After a core reset it discards every value read before the reset
and reads again before it writes, since the counters restart at 0. After an AXI reset that met a
write to a counter, whose response never comes, it reads the counter again before it writes,
since the subtraction may or may not have happened. A write that breaks these rules takes out
counts that were never read, down to 0.

Counting edges
~~~~~~~~~~~~~~

Each count is made on a fixed core edge after the sample that causes it, so that a write can be
aimed at it, except the FFT drop of a resynchronisation that another follows closely (below).
In the table, ``P`` is the core edge that transfers the sample named in the second column
(``sample_valid`` high on that edge, with ``sample_sync`` and ``sample_frame`` as given).
The counter changes on the edge in the last column. Every count of one cause lands on its own
edge, and counts of several causes that land on one edge add up.

.. list-table::
   :header-rows: 1
   :widths: 17 30 33 20

   * - Counter
     - Sample at ``P``
     - Cause
     - Changes on
   * - ``RESYNC_COUNT``
     - ``sample_sync`` high
     - A resynchronisation: the sync is not on the first prefix sample of an expected pilot
       symbol, or comes during a flush, or comes with ``sample_frame`` on a pilot symbol whose
       rotation would not be 0
     - ``P + 1``, by 1
   * - ``CUT_DROPS``
     - ``sample_sync`` high
     - A resynchronisation other than by ``sample_frame`` alone, while part of a symbol has been
       received (the symbol being received is cut)
     - ``P + 2``, by 1
   * - ``CUT_DROPS``
     - ``sample_sync`` high
     - The same resynchronisation clears the FFT, and the symbol left inside it is dropped
     - ``P + 36``, by 0 or 1 (see below)
   * - ``CUT_DROPS``
     - The first useful sample (``c`` = 32 or later) of a symbol that arrives while the FFT is
       flushed after a stop
     - A collision: the symbol is dropped
     - ``P + 2``, by 1
   * - ``CUT_DROPS``
     - The last sample before a stop, with ``sample_valid`` low on edges ``P + 1`` to
       ``P + 576``
     - A stop while part of a symbol has been received
     - ``P + 578``, by 1
   * - ``BUSY_DROPS``
     - The last sample (``c`` = 287) of the dropped symbol
     - The symbol's first FFT word reaches the corner-turn buffer while both banks are busy
     - ``P + 24``, by 1
   * - ``SYMBOL_COUNT``
     - The first prefix sample (``c`` = 0) of a symbol, a ``sample_sync`` that starts framing or
       resynchronises included
     - A symbol starts
     - ``P + 1``, by 1
   * - ``FRAMED`` (``STATUS``)
     - The first ``sample_sync`` after a core reset
     - Framing starts
     - ``P + 1``, to 1
   * - ``PILOT_COUNT`` (``STATUS``)
     - The first prefix sample of a pilot symbol
     - The pilot symbol's rotation is taken
     - ``P + 1``

The count on ``P + 36`` is that of the complete symbols which the FFT still held in part when it
was cleared and which the corner-turn buffer had not dropped. It is 1 when the symbol before the
cut one, or the symbol being flushed, had started to leave the FFT and was being written to the
corner-turn buffer. It is 0 when the FFT held no complete symbol, for example when framing started
or restarted less than one symbol earlier, when the symbol before was itself dropped, or when the
corner-turn buffer dropped it as busy. One resynchronisation can therefore add to ``CUT_DROPS`` on
two edges 34 apart, and a write whose subtraction lands between them leaves the second count in
the counter. A second resynchronisation other than by ``sample_frame`` alone on ``P + 32`` or
earlier moves this count to its own ``P + 36``, since the FFT is then cleared 32 cycles after the
second. The count itself is unchanged, since no sample enters the FFT between the two. A
``sample_sync`` that only ends a flush cuts no received symbol, so it gives the count on
``P + 36`` alone, and none on the flush's last edge (Sample port), by which the symbol being
flushed has left the FFT. A stop never clears the FFT while a complete symbol is inside it, so it
gives no second count.

A symbol that is cut or collides is counted once, on the first sample that drops it, and the rest
of its samples are discarded without a count. A ``sample_sync`` with ``sample_frame`` that is also
misplaced is one resynchronisation. The first ``sample_sync`` after a core reset starts framing
and counts nothing in ``CUT_DROPS``, ``BUSY_DROPS`` or ``RESYNC_COUNT``.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The core keeps shadow copies of the configuration registers. The copies are loaded in the
cycle in which the corner-turn buffer dispatches the first tone of a pilot symbol, so a whole
pilot symbol and the data symbols that follow it use one set. A partition latches its
``cfg_*`` inputs with each pilot tone. ``GAIN`` applies to that pilot tone, ``SIGMA`` to the
factoring that the pilot tone starts, and ``LEVEL`` and ``DETECT_ENABLE`` to every data tone
accepted after it.

While the stream runs without gaps and ``result_ready`` is high, the copies load on core edge
``P + 1176``, with ``P`` the edge that transfers the pilot symbol's first prefix sample.
Back-pressure delays the load with the dispatch. The copies take the registers as they stand
before the load edge, so a write accepted on an AXI edge before it reaches this pilot symbol,
and a write accepted on it or later reaches the next one.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour
   * - ``rst_n`` low
     - Sampled by ``clk`` through two registers and carried to every region of the core
       through five more, so it takes effect on the seventh rising edge of ``clk`` after it
       falls. On that edge it clears the whole core domain at once: framing, FFT, corner turn,
       partitions, result merge, the status counters and the core's copies of the
       configuration. The core leaves reset on the seventh edge after ``rst_n`` rises, every
       region on the same edge, and the logic inside the partitions two edges later (see
       below). The AXI clock stops low at the end of its current high phase, so the
       configuration registers keep their values and the AXI port accepts nothing. Minimum
       length: 16 cycles of ``clk``.
   * - ``axi_aresetn`` low
     - Sampled by the AXI clock through two registers, so it takes effect on the second rising
       edge of ``axi_aclk`` after it falls and ends on the second edge after it rises. It
       returns the configuration registers to their reset values and ends any AXI transfer
       without a response. The core domain keeps its shadow copies until the next pilot
       symbol. The AXI clock must run, so the core must be out of reset. Minimum length: 4
       cycles of ``axi_aclk`` with the core out of reset.
   * - Both low
     - The AXI reset takes effect once the core reset has ended and the AXI clock runs.

The result port during a core reset is given below. Edges are rising edges of ``clk``,
counted from the first at which ``rst_n`` is low (edge 1) and, for the release, from the first
at which it is high again (release edge 1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edges
     - Result port
   * - Edges 1 to 7
     - As in operation. A word offered with ``result_ready`` high is taken on any of edges 1
       to 7, at the cycle that the result timing gives.
   * - After edge 7, while ``rst_n`` is low
     - ``result_valid``, ``result_last``, ``result_symbol`` and ``result_data`` are low before
       edge 8 and stay low. No word is offered and ``result_ready`` is ignored. A word not
       taken by edge 7, and every word still inside the block, is lost.
   * - Release edges 1 to 7
     - As in reset. Every region of the core and the ``rst_n`` pin of every partition leave
       reset after release edge 7, and the logic inside the partitions after release edge 9.
   * - After release edge 7
     - ``result_valid`` stays low until the first data symbol after framing starts has been
       detected, which takes more than one symbol period.

``result_ready`` may have any value during a core reset. After a core reset the first words
of every tone carry zero weights until its channel has been measured. A transfer may be
offered on any port in the first cycle after its reset ends.

A low pulse on ``rst_n`` that spans at least one rising edge of ``clk`` reaches every region
seven edges later with the same length, but one shorter than the minimum length need not clear
every handshake. After power-on the core's registers are unknown until edge 7 of the first core
reset, so no core output is defined before then. The AXI port's outputs are defined only once an
AXI reset has taken effect after the first core reset ends, since the AXI clock can stop before
the AXI synchronizer has sampled ``axi_aresetn``. ``axi_aresetn`` is therefore never released
together with ``rst_n`` and stays low for its minimum length after the core leaves reset.

In test mode (``test_mode`` high) the synchronizer and every stage pass ``rst_n`` on, so every
region, the partitions included, follows the level of the pin as the tester drives it, and
shifting the chains never resets a region. ``test_mode`` may fall only while ``clk`` is low and
both resets are low, after at least two rising edges of ``clk`` with both resets and ``scan_en``
low, so that every synchronizer and every stage holds the reset when test mode ends. A fall
while ``clk`` is high would cut short a high phase of the AXI clock, because the clock mux then
moves to the stopped divider. With ``axi_aresetn`` high the AXI registers would keep the values
shifted in, since ``rst_n`` does not reach them. Both resets are then released as after
power-on.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 8 63

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - west
     - Core reset, active low, synchronous to ``clk`` (already synchronized at the top), at
       least 14 cycles of ``clk`` long; the top holds it low for at least 15, since the core
       synchronizer can sample a 16-cycle ``rst_n`` one edge late as it falls. The partition is
       in reset as soon as it is low, with ``tone_ready`` and ``result_valid`` low. It leaves
       reset on the second rising edge at which ``rst_n`` is high, and ``tone_ready`` is first
       high after the third, so the first beat can be taken on the fourth.
   * - ``tone_valid``
     - in
     - 1
     - west
     - A beat of a tone vector is present.
   * - ``tone_ready``
     - out
     - 1
     - west
     - The partition takes the beat.
   * - ``tone_first``
     - in
     - 1
     - west
     - With ``tone_valid``: first beat (stream 0) of a tone vector.
   * - ``tone_pilot``
     - in
     - 1
     - west
     - The tone belongs to a pilot symbol. Held on all four beats.
   * - ``tone_restart``
     - in
     - 1
     - west
     - The tone is the first that the partition receives of the first pilot symbol that starts
       at or after the start of framing or a resynchronisation and is not dropped (specification,
       Synchronisation and drops). It clears the partition's channel and factor state before its
       own column is written. Held on all four beats.
   * - ``tone_column``
     - in
     - 2
     - west
     - For a pilot tone: the LED that sends its pilot, so the channel column that it measures.
       Read with the first beat.
   * - ``tone_index``
     - in
     - 5
     - west
     - Local tone index ``i``, tone ``k = 4i + p`` in partition ``p``. Read with the first beat.
   * - ``tone_data``
     - in
     - 32
     - west
     - One stream of the tone vector, bits 15:0 real and 31:16 imaginary, streams 0 to 3 in
       order.
   * - ``cfg_noise``, ``cfg_gain``, ``cfg_level``, ``cfg_enable``
     - in
     - 12, 8, 12, 1
     - west
     - Shadow copies of ``SIGMA``, ``GAIN``, ``LEVEL`` and ``DETECT_ENABLE``. Constant while
       a pilot symbol is dispatched.
   * - ``result_valid``
     - out
     - 1
     - east
     - A result word is present.
   * - ``result_ready``
     - in
     - 1
     - east
     - The top takes the word.
   * - ``result_last``
     - out
     - 1
     - east
     - The word is local tone 31 of its symbol.
   * - ``result_data``
     - out
     - 40
     - east
     - Result word as at the top.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - west
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - west
     - The partition's four scan chains.

A beat is transferred on a rising edge with ``tone_valid`` and ``tone_ready`` both high. The
four beats of a tone come in order and another tone's beats never interleave with them. Every
data tone gives exactly one result word, in the order in which the tones came in. Pilot tones
give none. A pilot tone whose channel column is still needed by a running refresh is held with
``tone_ready`` low until the refresh has read it. With two or three pipes ``tone_ready`` also
stays low for a first beat while the factor engines' words wait for the bank that data tones
read (specification, Factor bank reads), and a tone already taken is not delayed by it. Every
partition port is registered on both sides of the boundary, with only buffers between pin and
register.

The partition takes whole tones in any order and at any rate that ``tone_ready`` admits.
``cfg_noise`` may change only between pilot symbols, and only where every pilot symbol has a
pilot tone for each tone whose refresh is still waiting, because the partition keeps only the two
latest values of ``SIGMA``.

The hold of a pilot tone for a refresh runs from the cycle before the refresh is handed out to an
engine, which may then wait for the engine's next 60-cycle boundary, to the refresh's last channel
read, and a pilot tone that comes during it is held for the rest of it. A pilot tone is held for at
most 98 cycles at ``PIPES`` = 1 and 69 with two or three pipes, and the first beat of the tone
after it finds ``tone_ready`` low for at most 97 and 69 cycles in a row, up to the cycle after the
hold, because the held tone's first beat can come in while one beat (``PIPES`` = 1) or two (two or
three pipes) of the tone before it still wait in the partition.

Partition result timing
~~~~~~~~~~~~~~~~~~~~~~~

Edges are rising edges of ``clk``, and a word is presented on the edge after which
``result_valid`` is high with it. With ``result_ready`` high, the word of a data tone is
presented on the latest of three edges, for every value of ``PIPES``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Edge
     - Counted from
   * - 25th
     - the edge that transfers the tone's fourth beat
   * - 8th
     - the edge that presented the word of the data tone before it
   * - 17th
     - the edge that presented the word of the data tone ``PIPES`` data tones before it

The second and third terms apply only to words since the last reset. At ``PIPES`` = 1 the
second term never decides. The rule holds once ``result_ready`` has been high since at least 64
cycles before the previous data tone's first beat, because earlier words may still wait in the
result buffer. Pilot tones between data tones leave it unchanged. A first beat is taken no
earlier than 12 cycles before its tone starts, so when the four beats of a data tone come at most
two cycles apart, its word is presented at most 36 edges after the edge that transfers its first
beat.
