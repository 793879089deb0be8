Top clock tree
==============

These runs took the top from placement through the clock tree to global routing, on the
partition's floorplan views, at 4 threads. Runs 1 to 3 start from the placement of the third
placement in the record Top placement, which they repeat exactly (-0.20 ns). The partition views
carry no clock tree, so every figure here is an estimate for the top's own logic.

Clock tree
----------

The first tree did balance the FFT's gated registers. Measured at every clock pin after the
tree, they lay at 2.52 to 2.68 ns against 2.47 to 2.70 ns for the other core registers. The
tree builder's warning that the clock reaches a gate 2.0 ns before the last register counts the gates'
own clock pins, which sit at the head of their branches by nature. It was not the cause of the
misses, which were these:

- The constraints were read before the tree alone, so the port budgets counted from an ideal
  edge. Hold repair then met the sample inputs at -2.44 ns and spent 885 cells. Reading them
  again once the tree is built took that miss to -0.12 ns (run 1).
- The AXI clock's divider was a leaf of the core tree, at 2.56 ns. The AXI registers then landed
  at 4.6 ns, 2.0 ns after the core registers, and 120 endpoints (32 crossings into
  ``axi_rdata`` and 88 scan inputs) missed hold by up to 1.73 ns. The divider now hangs on the
  head of its branch, and its data loads sit behind a buffer of their own, so that hold repair
  can delay them without delaying the AXI clock.
- The core clock gate had been placed at (1212, 1085) um, in the channel between partitions 1
  and 2, so moving the divider to its output first made things worse (run 2, the gate drove
  0.41 pF at 2.5 ns of slew). The gate now joins the clock and reset fence.
- The setup miss of -2.91 ns was a data path. The twiddle multiplier's cells had spread into
  that channel, and repair after the tree moved one buffer 650 um, so one net carried 0.18 pF.

With a skew bound of 0.5 ns the SRAM clock pins stood up to 0.55 ns ahead of the latest
register, against the plan's rule that they are balanced with the registers. A bound of 0.3 ns
(run H) gives the following, on the top's own sinks at the slow corner before routing.

.. list-table::
   :header-rows: 1

   * - Sinks
     - First tree (ns)
     - Run H (ns)
   * - Core registers
     - 2.47 to 2.70
     - 2.38 to 2.59
   * - FFT gated registers
     - 2.52 to 2.68
     - 2.39 to 2.53
   * - AXI registers
     - 4.56 to 4.68
     - 2.48 to 2.52
   * - SRAM clock pins
     - 2.18 to 2.23
     - 2.25 to 2.35
   * - Partition clock pins (views without a tree)
     - 2.52 to 2.65
     - 2.46 to 2.51

Twiddle products
----------------

After global placement each 17 by 16 bit twiddle product ran 4.8 ns over the period. Each factor
is now split into a signed upper and an unsigned lower byte, the partial products are
registered, and they are added in the rounding stage. The latency and every bit of the result
are unchanged. The new multiplier gave the same outputs as the former one on 2,000,000 random
and corner operand sets (a copy with one product bit dropped failed that comparison), and the top
testbench passes, 10 of 10 runs.

Placement repair
----------------

In run A, sizing alone took placement setup from -0.86 to +0.09 ns, for 0.7% of the core's area.
The buffering step that followed added 9,023 buffers, 1.3% of the core's area, for the last
0.2 ns, most of them on paths that met, and legalizing the full region moved cells up to 1.1 mm.

The top's placement repair now sizes, swaps pins, rebuilds logic and removes buffers, but adds
none (run G). Limiting repair to the cells of failing paths instead (runs B and E) let the
repair judge the target out of reach and stop early, at -2.29 and -1.64 ns.

Global routing
--------------

The overflow is mostly vertical and over the SRAM rows. At least 10,000 of the 12,779 listed
edges are vertical, and the tightest gcells lie over ``u_bank1_frame_b`` (near (130, 1570) um
in run H, (648, 1570) um before). The SRAMs take 703 of the region's 760 um, so over them only
TopMetal1 runs upright, one or two tracks a gcell beside its straps, and a 37 um strip east of
them takes the rest. Every net between logic bands crosses there. The placer spreads the
units across the bands because the region is full. In run H the four partition links, the AXI
logic, half of the sample input and the FFT's last stages stand in the north band, while the
FFT's first stages fill the south::

    u_corner_turn.partition_link[0]  n=  357 north:322 mid:18 thin1:17
    u_fft.stage2                     n= 2089 south:1174 thin1:282 fftband:230 ctband0:193 ...
    u_fft.stage6                     n=  165 north:160 ctband1:5
    u_sample_input                   n=  806 north:468 fftband:223 ctband1:95 ...

Fewer cells helped most. The sizing-only repair took 76,000 um2 of cells out and the overflow
from 15% to 9% of the die. Five floorplan and placement changes were tried and dropped:

- A soft blockage over the channel between partitions 1 and 2 (runs B and D) kept the top's
  logic out of it. It also kept the repair's buffers for the reset branch to the result merge
  out, and with full repair it moved cells up to 2.4 mm at legalization (36% over capacity).
- One fence for all of the top's units over the top region (run C) broke legalization (cells
  moved 1.8 mm, 66% over capacity).
- Fences for the sample input beside its pins and for each partition link beside its
  partition's tone pins (run F2) raised the overflow to 20%. A link takes the whole 128-bit
  tone vector and sends it in 32-bit beats, so the placer's choice, which runs the narrow bus to
  the partition, is the cheaper one.
- The SRAMs flush with the core's west edge (run I, after run H), which widens the strip east
  of them from 37 to 47 um, left 10% of the die over capacity, up to 431%, and placement at
  -0.02 ns.
- A placement density of 0.82 in place of 0.70 (run J), to keep each unit within fewer bands,
  left 10% of the die over capacity, up to 425%, with placement at -0.07 ns and hold at
  -1.34 ns after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First clock tree and global route
     - Run H
   * - Placement setup WNS, TNS (ns)
     - -0.20, -0.56
     - +0.33, 0.00
   * - Clock tree setup WNS, TNS (ns)
     - -2.91, -34.61
     - +0.44, 0.00
   * - Clock tree hold WNS (ns)
     - -1.27
     - +0.10
   * - Hold cells after the tree
     - 885
     - 265
   * - Global route setup WNS, TNS (ns)
     - -5.51, -301.00
     - -1.33, -19.70
   * - Global route hold WNS (ns)
     - -0.24
     - -0.36
   * - Die over capacity, worst gcell
     - 13%, 638%
     - 9.0%, 440%
   * - Cells after placement (um2)
     - 898,184
     - 851,964

Still open: 9% of the die is over capacity, so detailed routing was not started. The global
route stage has no repair, and its setup miss (-1.33 ns, in the twiddle multipliers and the FFT
gate's enable) comes from detours around the overflow. The top region holds 697,000 um2 of cells
before any repair in about 871,000 um2 of rows (929,044 um2 with the channel between partitions 1
and 2), so it cannot reach the plan's 62% in this outline. The next candidates are a floorplan with the SRAMs in abutting pairs, which turns the
43 and 73 um bands into rows of the wide bands, and fewer cells in the top region. Timing here
rests on the partition's floorplan views, and the partition's own clock tree will add about
1.8 ns at its pins, which the top's registers have not been matched to. Hold was judged at the
slow corner only.

Routed partition views
----------------------

Once the partition was routed, the top was placed again against its routed views (LEF and the
slow Liberty view written after detailed routing), with the scan hop after the AXI divider given
a delay cell of its own. The CI stages then gave placement +0.38 ns, clock tree +0.30 ns with
hold +0.11 ns, and global route -2.27 ns (TNS -55.33 ns, hold -0.28 ns) with 11% of the die over
capacity, up to 445% near (648, 1570) um. The partition's internal insertion delay, which its
views carry, left the top's tree and interface timing met at the slow corner; the overflow and
its detours remain the top's limit.

Clock structure from the floorplan
----------------------------------

With the tree builder alone, the routed top had 1.10 ns of skew over both levels against the
specification's 0.8 ns, and sign-off's port skew failed twice: the result port's registers stood
0.72 ns after the mean of the port registers (limit 0.5 ns), and in shift mode the AXI clock
divider stood 1.84 ns before it (limit 1.2 ns). The builder saw the result merge as leaves of
one net that spanned the die. Its estimated branch to the merge climbed over partition 2 and
ran up and down the 2 mm strip, so the merge's registers arrived at 2.79 to 3.51 ns (late arrival,
slow corner, at the tree stage) against 2.58 to 2.87 ns for the other core registers. The
divider hung on the head of the tree at the southwest corner, 2 mm from the AXI registers.

The structure is now built by the top's own clock script before the tree builder runs:

- a root buffer beside the ``clk`` pin;
- the partitions' trunk along the south edge and up the logic band west of the east SRAM
  column to the height of the channel between partitions 1 and 2, then an H of equal arms to a
  tap level with each partition's clock pin;
- the core clock's trunk from one buffer at the core clock gate up the same band, which
  branches at the channel to the tap of the top's own registers and goes on through the channel
  to a binary tree of 16 taps down the result merge strip, with leaf buffers of up to eight
  registers taken in order along the strip;
- a trunk to each FFT gate, the gate moved to the middle of its registers, from a tapped delay
  chain beside the hub;
- the divider, the AXI clock mux, the forwarded clock's buffer and the AXI reset synchronizer
  moved to the middle of the AXI registers, the divider's clock on a trunk from the core clock's
  branch point and the mux's test-mode input on one from the partitions' hub.

Trunk buffers are ``sg13g2_buf_16`` at most 700 um apart, fixed on the nearest free row site
while the structure is built. The tree builder then builds only the trees below the core tap,
the FFT gates and the AXI clock mux. The script balances the branches by their late arrival at
the slow corner, taking the partitions' own tree from the earliest and latest clock tree path of
their slow view at the pin's slew. Each branch that is early gets clock buffers in series at its
head, never at its leaves, until its middle lies within half a buffer of the latest branch. The
FFT gates share their delay: each takes its trunk from the depth of one chain beside the hub that
four fifths of its need ask for. The divider is held to 1.1 ns ahead of the latest middle. The
stage writes the result to ``cts/clock_branches.rpt``::

    branch                    sinks   pads     least      most    middle
    partitions                    4      1     2.702     2.888     2.795
    u_fft.stage7.delay_line      64      1     2.821     2.827     2.824
    u_fft                      1330      1     2.814     2.880     2.847
    core                       2380      7     2.812     2.906     2.859
    merge                       650      1     2.875     2.892     2.884
    axi                          99      2     2.821     2.824     2.822

    divider clock pin 1.812 ns, test-mode input 2.186 ns against the divided clock's 2.153 ns (7 pads)
    FFT hub padding 1 buffers, tapped chain 9 buffers
    late arrivals spread over 0.204 ns, latest 2.906 ns, 198 buffers in the structure

That table is the cheap early judgement. It needs no routed top, and its latest arrival of each
group lay within 0.12 ns of the routed clock check's. Four things had to be found on the way. The
tree builder gave the narrow merge strip leaves of 0.7 ns slew on 31 mm of wire for each tap, so
the strip has its own leaves. The divider's data loads shared its output net and pulled its clock
to the mux out to 2.3 ns, so they get their own buffer before the tree. Removing the channel's
partial blockage left the repair at global routing 45,000 sites short, so the blockage is put
back in pieces between the trunk's cells. The structure's nets are named apart from their
buffers, since extraction writes both into one name map and sign-off then found 163 of them
without parasitics. A first version padded each FFT gate with up to 13 buffers beside it, among
the FFT's logic, and the routed top then missed setup by 0.19 ns in the twiddle products. The
tapped chain took that to +0.29 ns.

Routed through the ECO stage (build of this branch on the base build's routed partition, 4
threads), the clock check over both levels gives::

    insertion 2.817 ns at u_corner_turn.partition_link[2].u_link.tail_data[45]$_DFFE_PN0P_/CLK, limit 5.1 ns
    skew 0.592 ns with reconvergence credit, limit 0.8 ns
      late  u_corner_turn.partition_link[2].u_link.tail_data[45]$_DFFE_PN0P_/CLK
      early u_fft.stage2.delay_line.line[1971]$_DFF_PN0_/CLK
      branching at clock_root/X
    divider left out, late arrival 1.733 ns at u_clock_reset.axi_clock_high$_DFF_PP0_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder alone
     - Own structure
   * - Insertion, both levels, slow corner with OCV (ns)
     - 3.15
     - 2.82
   * - Skew, both levels, with reconvergence credit (ns)
     - 1.10
     - 0.59
   * - Top registers, early least to late most (ns)
     - 2.02 to 3.15
     - 2.20 to 2.82
   * - Partition registers, early least to late most (ns)
     - 2.05 to 2.51
     - 2.30 to 2.76
   * - Sign-off port skew of clk, func, slow corner (ns, limit 0.5)
     - 0.72 (result port)
     - 0.15
   * - Sign-off port skew of clk, shift, slow corner (ns, limit 1.2)
     - 1.84 (divider)
     - 0.86 (divider)
   * - Clock tree stage setup, hold (ns)
     - 0.00, +0.10
     - +0.44, -0.05
   * - Hold cells after the tree
     - 5,105
     - 4,830
   * - Global route setup WNS, TNS, hold (ns)
     - not kept
     - -0.41, -0.74, -0.00
   * - Detailed route setup WNS, hold (ns)
     - not kept
     - +0.29, -0.01
   * - ECO stage setup WNS, hold (ns)
     - not kept
     - +0.29, +0.08
   * - Sign-off setup, func, slow corner (ns)
     - -0.012, one endpoint in the result merge
     - +0.387
   * - Sign-off hold, func, fast corner (ns)
     - met
     - -0.012, three FFT SRAM address inputs
   * - Sign-off hold, shift, slow corner (ns)
     - -0.217, AXI inputs
     - -0.131, ``rst_n`` into the core reset synchronizer, and AXI inputs

The figures before come from the base build at commit 543363f (the clock check on its final
views, and its tree stage) and from sign-off at commit f2a47ea (port skew, setup and hold).

``signoff run --only clocks,timing`` on this final layout passes every clock item: the tree in
both modes, clock-pin slew at the typical corner (59 ps against 150 ps) and port skew at every
corner and mode. Parasitics, corners, constraints, exceptions and the SDC pass. The open-item
rows of port skew, of slew and of setup at the slow corner now have nothing under them.

Flat timing of both levels on the same final views (``make flat-timing``), against the routed
run of the record Flat timing:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before, after (ns)
     - Hold WNS before, after (ns)
   * - func, slow
     - +0.030, +0.294
     - +0.022, +0.081
   * - func, fast
     - +2.137, +2.249
     - -0.026, -0.018
   * - shift, slow
     - +9.167, +9.191
     - -0.263, -0.154
   * - shift, fast
     - +9.531, +9.560
     - -0.154, -0.109

Still open: hold at the fast corner misses by 0.012 ns at three address inputs of the FFT's
first delay-line SRAM (``u_fft.stage1``), which the ECO stage, repairing hold at the slow corner
alone, does not see. A hold margin of 0.14 ns after the tree in place of 0.10 ns, tried against it,
added 343 hold cells, made the miss -0.025 ns, brought back three pins over the slew limit and
took sign-off setup to +0.188 ns, so the margin stays 0.10 ns. Hold in shift mode still misses on the AXI inputs, and on ``rst_n`` into the
core reset synchronizer, which had missed at the typical and fast corners only. The constraints
set no slew limit on clock paths, so no clock slew measurement of the project's own was written.
Not run: the whole sign-off, the equivalence check of the new netlist, the flat clock check at
global routing, and the partition, which is the base build's routed one, unchanged. Its clock
tree and global route stages, rebuilt with the changed common scripts, gave the same layouts
byte for byte.
