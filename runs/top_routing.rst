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
