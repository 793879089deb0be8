Top routing
===========

These runs took the top from an overflowing global route to a clean detailed route. Each ran the
top's flow from synthesis or placement to global routing at 4 threads against the routed
partition's views, and the last ones on through detailed routing and the ECO stage.

Where the wires went
--------------------

At commit 0cdac1d global routing left 10.8% of the die over capacity, up to 445%. The congestion
report, summed over 60 um tiles, showed two kinds of hot spot:

- Upright overflow across every SRAM row of the top region. Over an SRAM (Metal1 to Metal4
  blocked) only TopMetal1 runs upright, at a 3.28 um pitch, so a row of 703 um offers about 180
  tracks beside its straps, and 264 to 662 nets crossed each row. The corner turn and all four
  partition links had been placed in the north band, so each link's 77 nets to its partition
  crossed every row below it.
- Horizontal overflow along the channel between partitions 1 and 2. 82 clock nets and 179 repair
  nets ran its whole length: the result merge's leaf buffers and repair buffers join no group, so
  they were legalized outside the merge's fence, up to 2.4 mm west of their registers. 442
  registers of the region had also spilled into the channel's rows.

Changes
-------

The fixes went in one at a time, each judged at global routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Die over capacity, worst gcell
     - Global route WNS (ns)
   * - None (commit 0cdac1d)
     - 10.8%, 445%
     - -2.27
   * - Shift-register scan segments, 4,132 plain registers (cells 784,759 um2 from 851,759)
     - 7.0%, 578%
     - -1.55
   * - New buffers join the fence of their loads, channel held to 20% cells
     - 4.7%, 427%
     - -1.44
   * - SRAMs in abutting pairs (three variants), or corner-turn banks moved north
     - 6.6% to 17.3%
     - -0.77 to -5.14
   * - SRAMs on their side in three columns
     - 1.1%, 146%
     - -5.09
   * - and only buffers and repair cells join a fence, kept from later repairs
     - 1.2%, 148%
     - -0.86
   * - and synthesis at high effort, diodes at long macro inputs (commit fc45c55)
     - 0.2%, 117%
     - -0.40

Detailed routing was tried once on the 4.7% layout and stopped: the router's count went from
64,950 after its first pass to 331,670 and 269,959, at about 17 minutes a pass.

The SRAMs now stand on their side, two to a column, with their pins facing the logic columns
between them. A wire from one logic column to the next crosses an SRAM on Metal5, whose 0.42 um
tracks run across the column, rather than on TopMetal1 alone. Their Metal4 supply pins then run
across the die, so the SRAM grid crosses them with TopMetal1 straps.

Joining every cell whose loads lay in a fence also pulled corner-turn registers that feed the
result merge into the merge's strip (-2.93 ns at placement), and a joined buffer that a later
repair hung west loads on stayed in the strip, so the reset tree ran to the east edge and back
(-2.06 ns of reset recovery at global routing). Only buffers, delay cells and cells that repair
made now join, and they are marked do-not-touch once joined.

Antennas
--------

The first detailed route (commit 5ecdf72) was clean of router violations, but four nets into SRAM
inputs kept an antenna ratio up to 339 after repair, which found no row near the wire, and the
sign-off command found four more into partition inputs, whose abstract gives the router no
antenna figures. A diode beside every SRAM input (1,836) raised the router's first count from
about 6,000 to 18,947 and was dropped. Diodes now go beside the inputs of SRAMs and partitions
whose nets span more than 300 um (389 at the top), and the antenna reports are empty.

ECO stage
---------

The eco stage repairs setup, hold and electrical limits on extracted wires of the routed database
and routes again. It undoes a round that loses more than it gains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis at medium effort
     - Synthesis at high effort
   * - Global route setup WNS, TNS (ns)
     - -1.34, -9.72
     - -0.40, -1.39
   * - Detailed route setup WNS (ns), hold WNS (ns)
     - -0.95, -0.33
     - +0.14, -0.04
   * - After the eco stage, setup and hold WNS (ns)
     - +0.02, +0.03
     - +0.14, +0.02
   * - Router violations, antenna violations after the eco stage
     - 0, 0
     - 0, 0
   * - Cells after synthesis
     - 31,470
     - 30,483

The eco stage took about 6.5 minutes at the top. Two register outputs of the corner turn
(``queue_number[7]`` and ``[1]``) stayed 0.01 to 0.03 pF over their 0.30 pF limit after it.

Sign-off of the routed top
--------------------------

The whole sign-off run of commit 7af6490 (layout of commit 17d6972) reported these misses,
among others listed in ``signoff/pending``::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_corner_turn.queue_number[7]$_DFF_PN0_/Q 364 fF (at most 300)
    fail hold/func/fast_1p32V_m40C: -0.030604 ns (at least 0), u_fft.stage0.position[7]$_DFFE_PN0P_/Q to u_fft.stage0.memory.memory/B_ADDR[7]
    fail port_skew/func/slow_1p08V_125C/clk: 0.72608 ns (at most 0.5), u_result_merge.skid_data[3]$_DFFE_PP0P_/CLK at 3.09, mean 2.364

The two outputs drive buffers that joined the result merge's fence, 2.8 mm away, and the repairs
leave such nets whole. Clearing the buffers' do-not-touch mark for the eco stage changed nothing,
and an electrical repair run ahead of the eco stage's rounds on the extracted wires broke the
layout (setup -4.12 ns, 1,118 router violations) and was dropped. The eco stage now puts a buffer
beside each output over its capacitance limit before its rounds, and the top's rounds aim at
0.08 ns of hold, since they time the slow corner alone.

The stage's repair times the nominal extraction, while sign-off scales the capacitance by 1.12
for setup. An aim of 0.05 ns gave +0.06 ns after the stage and -0.043 ns at sign-off, so the top
now aims at 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner)
     - Commit 7af6490
     - Commit bad7e30
     - Commit f2a47ea
   * - Setup WNS (ns)
     - met
     - -0.043
     - -0.012, one endpoint
   * - Function-mode hold WNS at the fast corner (ns)
     - -0.031
     - met
     - met
   * - Pins over their capacitance limit
     - 2
     - 0
     - 0
   * - Pins over their slew limit
     - 3
     - 3
     - 3
   * - Shift-mode hold WNS at the slow corner (ns)
     - -0.221
     - -0.221
     - -0.217

Port buffers were tried once more on commit d14ed11. The result port's output buffers drive a port
rather than a fenced cell, so they join no fence and were legalized away from the result merge:
``result_data[20]`` missed by 3.01 ns after placement and the top by 1.58 ns after routing, so
they stay off.

Not mended: the shift-mode hold at the AXI inputs, which the layout repairs under the
function-mode constraints alone, the three slew misses on the test_mode and scan enable nets,
the port buffers, and the late clock of the result merge.

Result merge strip
------------------

The release run (commit ``d5c179f``) ended global routing with 13,624 tracks of overflow on 4,524
gcell edges, 8,002 of them upright in the result merge's strip east of the partitions and 4,586
beside the corner turn's SRAM columns. The strip is 49.7 um wide and 2,075 um tall, so it offers
about 140 upright tracks, and 200 to 218 global routes crossed it at the height of the result port.
The merge was one fence, and the placer had spread each partition's queue over the whole strip:
the registers of partition 0's queue, whose result pins lie at 258 to 363 um, had their median at
1,319 um and reached from 151 to 1,981 um.

The strip is now cut across into five fences. Each partition's boundary registers and queue stand
beside that partition's result pins, and the turn, the skid buffer and the symbol queue in the
middle, from 881 to 1,312 um, beside the result port. The fences are named by their registers, and
each logic cell of the merge joins the fence that most of its neighbours are in, ring by ring
outward from the registers. Synthesis pairs the queues of partitions 0 and 2 and of 1 and 3 in the
turn's muxes, so those muxes stand with the skid buffer, and each side sends two words into it.

Buffers and repair cells joined the fence of their loads. With five fences that moved a repair
buffer of the merge's reset from beside its driver into the strip, 2.4 mm away, and placement
setup fell to -3.50 ns (run 1 below). A buffer or repair cell now joins the fence that it stands
in, and else the group of its loads. A port buffer joins the fence that it stands in, where before
it needed every other cell on its inner net in one fence: a result register whose output also
feeds the scan input of a register in another queue's fence left two result buffers unjoined,
and the legalizer moved them 2.4 mm west (run 2).

Each run went from synthesis to global routing at 4 threads against the release run's partition
views. Runs 3 to 5 tried other rules and were dropped: a mux of two queues joining the queue nearer
the port, and every cell that stands in a fence joining it. Both sent the merge's reset and the
port's muxes into longer wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after placement, the tree and global routing (ns)
     - Overflow (tracks, gcell edges)
     - Upright overflow in the strip and beside the corner turn (tracks)
   * - Release run, one fence
     - +0.40, +0.05, +0.42
     - 13,624, 4,524
     - 8,002 and 4,586
   * - 1, five fences, new buffers join their loads' fence
     - -3.50, not run, not run
     - not run
     - not run
   * - 2, and buffers join the fence that they stand in first
     - +0.23, +0.51, +0.27
     - 9,102, 3,401
     - 4,215 and 3,676
   * - 3, and a mux of two queues on one side joins the nearer queue
     - -8.11, the tree's legalization failed (DPL-0036)
     - not run
     - not run
   * - 4, and only the fence that a buffer stands in
     - -6.25, +0.38, -0.42
     - 16,411, 4,433
     - 11,722 and 3,236
   * - 5, and every cell that stands in a fence joins it
     - -0.34, +0.34, -1.09
     - 15,964, 4,446
     - 11,512 and 3,123
   * - 6, run 2 with port buffers by position (commit of this change)
     - +0.40, +0.42, +0.52
     - 8,568, 3,479
     - 4,115 and 3,241

Run 6 went on through detailed routing (no router or antenna violation) and the ECO stage (setup
+0.20 ns, hold +0.09 ns, no electrical miss), and the sign-off command's slack, electrical and
clock checks passed on it (setup +0.376 ns, hold +0.091 ns, against +0.346 and +0.096 ns in the
release run). Nets over 200 um fell from 3,542 to 3,317 after placement and from 3,691 to 3,573 after
global routing (``make long-nets``). The other sign-off checks and the project's own checks were not
run on run 6 alone.

Cells off the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

After the first global placement of run 6, 96 cells stood on the partitions, most of them the
corner turn's link registers (``cfg_level``, ``cfg_noise``, ``cfg_gain``), ``partition_reset_n``
and ``queue_number``, which feed partition pins on the west edge: the placer pulls a cell towards a
partition's middle rather than its pins. Repair timed them there, and the legalizer then moved 44
cells more than 1 mm, up to 2.8 mm. The place stage now moves every cell that stands on a block or
a blockage (partitions, SRAMs, their halos and the channel between partitions 1 and 2) out beside
its edge nearer the mean of its other pins, after each global placement and before repair (runs 7
and 8, the second also taking blockages). After it no cell moved more than 1 mm in legalization
and 2 more than 500 um (74 before).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after placement, the tree and global routing (ns)
     - Overflow (tracks, gcell edges)
     - Upright overflow in the strip and beside the corner turn (tracks)
   * - 6
     - +0.40, +0.42, +0.52
     - 8,568, 3,479
     - 4,115 and 3,241
   * - 7, cells on blocks moved off
     - -0.12, +0.50, +0.24
     - 7,134, 2,851
     - 4,330 and 1,898
   * - 8, and cells on blockages (commit ``9896060``)
     - +0.42, +0.35, +0.45
     - 7,933, 3,151
     - 4,008 and 3,139

Run 8 routed without violation, ended the ECO stage at +0.19 ns setup and +0.10 ns hold, and the
sign-off command's slack, electrical and clock checks passed on it (setup +0.265 ns, hold
+0.097 ns). Its stage margins (``make checks``) lost 2.667, 2.404 and 2.170 ns after placement, the
tree and global routing, against 2.738, 0.988 and 0.475 ns in run 6: the later two at the
merge's reset recovery into partition 3's queue, 800 um from its synchronizer, whose buffers the
ECO stage's electrical repair rebuilt (1.7 ns longer, still 1.33 ns of slack). Its layer check
missed as before (long nets 30.0% at the 95th percentile).

Channel repeaters
~~~~~~~~~~~~~~~~~

With the scan chains' lockup latches added (run record Scan lockup latches), placement ended at
-0.13 ns on the core reset's recovery at the result merge's synchronizer. The inverter that feeds
it stood west of the partitions and drove 2.5 mm of wire straight to the strip, where repair had put
its buffers. Repair buffers a long wire on its straight line, which crosses a partition, so the
buffers had nowhere to stand on the way. The place stage now gives every net between the top region
and the strip its own repeaters (``sg13g2_buf_8``, at most 600 um apart) along the middle of the
channel between partitions 1 and 2, before repair, which the floorplan keeps for these nets. In run
9 that was 16 nets and 64 buffers: the core reset to the merge, scan enable, test mode, the eight
bits of ``queue_number`` from the corner turn, three scan hops and two others.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after placement, the tree and global routing (ns)
     - Overflow (tracks, gcell edges)
   * - Lockup latches and runs 8, no repeaters
     - -0.13, +0.34, +0.35
     - 7,883
   * - 9, channel repeaters (commit ``dabb539``)
     - +0.08, +0.10, +0.40
     - 6,711

Run 9 routed without violation and ended the ECO stage at +0.24 ns setup and +0.10 ns hold. The
sign-off command's slack, electrical and clock checks passed on it (setup +0.364 ns, hold
+0.098 ns). Its stage margins lost 2.798, 0.942 and 0.636 ns after placement, the tree and global
routing. The whole sign-off run of this layout is in the run record Sign-off of the merge strip and
lockup layouts.

What overflows now is upright in the middle fence, where 82 wires from each side meet the turn's
muxes and the port, and beside the corner turn's second SRAM column, where the partition links
cross between the logic columns. The strip cannot widen without moving the partitions west into
the top region, which already holds 70% cells.

