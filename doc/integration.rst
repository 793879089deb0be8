Bullace-MRX integration notes
=============================

Bullace-MRX is delivered as one hard block, ``bullace_mrx``, a 3240 x 2160 um rectangle that
holds four instances of the hardened partition ``detect_partition`` (2340 x 507.5 um, placed R0
in one column). The chip has one instance of the block. Ports and registers are specified in the
Bullace-MRX interface document and the function in the Bullace-MRX specification. The block is
not signed off yet, and every open item stands with its figure in the project's list of open
items.

Figures in this document come from three sources, named at each table:

- The read-back of ``make handoff`` at commit ``3d29061``, on the layout that commit ``543363f``
  built (slow corner with maximum RC, typical, fast corner with minimum RC, 5% derates).
- The sign-off power and IR runs ``signoff run --only power,ir`` of the partition at commit
  ``109c1cf`` and of the top at commit ``60683fb``, on the same layout.
- The run records Flat timing and Partition sign-off, for ``make signoff`` at commit
  ``7af6490``, and the list of open items for the top's ``signoff run --only`` at commit
  ``f2a47ea``.

Placement and layers
--------------------

Samples enter on the west edge, results leave on the east edge, the AXI4-Lite port is on the
north edge, and ``clk``, ``rst_n`` and the scan ports are on the south edge. Signal pins are on
Metal2 (158 pins) and Metal3 (102 pins). The block routes signals on Metal1 to TopMetal1, and
TopMetal2 inside the outline carries only the block's power ring and straps. The LEF abstract
blocks every layer from Metal1 to TopMetal2 over the whole outline, so the chip routes nothing
across the block and joins its grid to the block's TopMetal2 pins.

Clocks
------

``clk`` is the 150 MHz core clock. Its pin is on the south edge 60 um from the southwest
corner, beside the front end's sample-clock PLL, with ``rst_n`` at 72 um. The block divides
``clk`` by two for its AXI4-Lite logic and forwards that clock on ``axi_aclk``, so the
configuration master must take its clock from that pin. ``axi_aclk`` stops low while the core
is in reset.

The clock arrives at the port registers of each interface as follows, counted from the edge at
the ``clk`` pin (read-back at ``3d29061``, functional mode).

.. list-table::
   :header-rows: 1

   * - Interface
     - Port registers
     - Slow, earliest to latest (ns)
     - Typical (ns)
     - Fast (ns)
   * - Sample input, from the front end
     - 51
     - 2.520 to 2.549
     - 1.630 to 1.651
     - 1.106 to 1.132
   * - Result output and ``result_ready``, to the demapper
     - 100
     - 2.829 to 3.281
     - 1.891 to 2.264
     - 1.340 to 1.647
   * - AXI4-Lite registers
     - 98
     - 2.743 to 2.910
     - 1.729 to 1.838
     - 1.152 to 1.224
   * - ``axi_aclk`` at its pin
     - 
     - 2.936 to 3.308
     - 1.829 to 2.069
     - 1.199 to 1.363

The front end therefore sees one insertion delay within 29 ps across its port. The demapper
sees a spread of 0.45 ns, because the result merge's registers lie 2.4 mm from the clock pin,
beyond the partitions. Sign-off holds the port registers of an interface within 0.5 ns of
their mean. The result port misses that limit, with registers up to 0.72 ns after the mean at
the slow corner (0.62 ns typical, 0.53 ns fast, at ``f2a47ea``).

Over every flip-flop and SRAM clock pin of both levels, the clock tree check of ``make
signoff`` at ``7af6490`` measured 3.15 ns of insertion delay against the limit of 5.1 ns and
1.10 ns of skew against the limit of 0.8 ns, at the slow corner with OCV. The latest sinks are
the result merge's registers and the earliest an FFT delay line, so the skew limit is not met
(run record Flat timing). Inside a partition the port registers see the clock 1.72 to 1.84 ns
after the partition's clock pin at the slow corner.

Port budgets and interface timing
---------------------------------

Every top port but the scan ports is registered at the pin. The budgets below are the block's
share of each interface at the slow corner. Input and output delays count from the mean clock
arrival at the port registers, which the hand-off SDC fixes as a reference pin of the layout,
except at the AXI port, whose delays count from the ``axi_aclk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``sample_valid``, ``sample_sync``, ``sample_frame``, ``sample_data``
     - ``clk``
     - 2.7 ns input delay
   * - ``result_valid``, ``result_last``, ``result_symbol``, ``result_data``
     - ``clk``
     - 3.0 ns output delay
   * - ``result_ready``
     - ``clk``
     - 3.0 ns input delay
   * - ``axi_*``
     - ``axi_aclk``
     - 6.7 ns input and output delay
   * - ``rst_n``, ``axi_aresetn``
     - none
     - none, since both are asynchronous. The wire to the first synchronizer stage is held to
       3.333 ns and has no hold check.
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk`` at 40 ns
     - 10 ns each way in shift mode. In functional mode they carry no data and must stay
       static.

The constraints drive every input from ``sg13g2_buf_4`` and load every output with 20 fF. With
minimum delays of 0 ns, the block meets hold for inputs that change at the reference clock
edge, and its outputs change no sooner than that edge.

The read-back timed each corner and mode on the hand-off netlist, SPEF, SDC and the
partition's timing models (``3d29061``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - ``bullace_mrx``
     - func
     - -0.168
     - +0.109
     - +0.053
     - -0.028
   * - ``bullace_mrx``
     - shift
     - +9.149
     - -0.270
     - -0.174
     - -0.140
   * - ``detect_partition``
     - func
     - +0.443
     - +0.176
     - +0.046
     - -0.009
   * - ``detect_partition``
     - shift
     - +25.240
     - +0.176
     - +0.046
     - -0.009

The worst top setup path ends in the corner turn (``first_b[13]``), the worst fast-corner hold
paths at the result merge and, in shift mode, at the AXI registers. The partition's
worst hold is an SRAM data input of factor bank A. Sign-off extracts the layout afresh and
reads setup at -0.012 ns (one endpoint in the result merge) and shift-mode hold at -0.217 ns
at the top (``f2a47ea``), and +0.458 ns setup and +0.015 ns hold at the partition
(``7af6490``). Its extraction is not the hand-off SPEF, so the figures differ, and both sets
miss at the top. The shift-mode hold misses lie on the AXI inputs, which the layout's hold
repair, run under the functional constraints, does not see.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is sampled by its own clock
through a two-register synchronizer, so it takes effect on the second rising edge after it
falls and ends on the second edge after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 cycles of ``clk``
     - Clears the core domain: framing, FFT, corner turn, partitions, result merge and status
       counters. The AXI clock stops low, so the configuration registers keep their values
       and the AXI port accepts nothing. ``clk`` must run while ``rst_n`` is low.
   * - ``axi_aresetn``
     - 4 cycles of ``axi_aclk`` with the core out of reset
     - Returns the configuration registers to their reset values and ends any AXI transfer
       without a response. The core keeps its shadow copies until the next pilot symbol.
       ``axi_aclk`` keeps running through it, which needs the core out of reset.

At power-on, release ``rst_n`` first. A transfer may be offered on any port in the first cycle
after its reset ends. The result merge takes the core reset through two registers of its own,
and ``result_valid`` is cleared on the fourth rising edge after ``rst_n`` falls, two edges later
than the interface specification states. The demapper must therefore take no word in the first
four edges of a core reset.

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` must be tied low. ``test_mode`` high clocks
the AXI registers from ``clk`` and lets both reset pins act directly, bypassing their
synchronizers, so that the tester controls them. ``scan_en`` high shifts every chain and opens
every clock gate. Shift runs at 25 MHz.

Every register is a scan register, in 20 chains. The top connects chains 0 to 15 straight to
the partitions, chain ``4p + c`` being chain ``c`` of ``u_partition<p>``, and chains 16 to 19
run through the top's own logic. The lengths are those of the build of ``543363f``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Flip-flops per chain
   * - 0 to 15
     - the partitions, four chains each
     - 930, 930, 930 and 927 for chains ``c`` = 0 to 3 of each partition
   * - 16, 17, 18, 19
     - the top's own logic
     - 2120, 2108, 2157, 2095

Within a chain the flip-flops follow a serpentine over the rows, west to east and back, so the
order is that of the layout and is given by the hand-off netlist, from each ``scan_in`` through
the ``SCD`` and ``Q`` pins of the scan flip-flops to the ``scan_out`` of the same index. The
project's scan shift simulation of the routed netlists passed every chain of both levels in
``make signoff`` at ``7af6490``. No lockup latch is placed where a chain changes clock branch.
Shift hold is repaired on every hop instead, and shift-mode hold still misses at the top's AXI
inputs, as above.

Power
-----

Each level has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
   * - ``bullace_mrx``
     - TopMetal2 straps, 5 um wide at a 50 um pitch, running east to west over the whole
       block (43 shapes of ``VDD``, 44 of ``VSS``)
     - A TopMetal1 and TopMetal2 ring of 12 um in the 40 um margin, TopMetal1 straps of 5 um
       at a 60 um pitch, Metal1 rails under the cells, and TopMetal1 straps of 2 um at a 20 um
       pitch over the SRAMs' Metal4 supply pins. TopMetal2 joins each partition's TopMetal1
       pins.
   * - ``detect_partition``
     - TopMetal1 straps, 5 um wide at a 60 um pitch (39 shapes of each net)
     - Metal1 rails under the cells joined to the TopMetal1 straps, and Metal5 straps of 2 um
       at a 20 um pitch over the SRAMs' Metal4 supply pins

The chip grid must feed every ``VDD`` and ``VSS`` strap of the block on TopMetal2. The static
IR drop limit of 3% is shared as 1.5% at the top and 1.5% in a partition, since the drops add.
Power and drop are taken at the typical corner over the sustained workloads, with ideal
supplies on the pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Power (mW)
     - IR drop, VDD
     - IR drop, VSS
   * - ``detect_partition``
     - real-time run, one tone every 18 cycles, from 49,845 to 106,839 ns
     - 42.37
     - 0.054% (0.65 mV)
     - 0.040% (0.48 mV)
   * - ``bullace_mrx``
     - sustained workload, symbols 17 to 54, from 73,827 to 219,446 ns
     - 294.9, of which 125.4 in the top's logic and SRAMs and 42.37 in each partition
     - 0.33% (3.91 mV)
     - 0.20% (2.38 mV)

The top's drop leaves out the partitions' current: the analysis gives the partition
instances no current of their own, and reads the same drop with and without their power. The
combined drop of the two levels is therefore not measured, although each figure lies far within
its share.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/detect_partition`` and ``build/handoff/bullace_mrx``, then reads each one back
and fails when one does not read, a corner or mode is missing, or a reader reports an error or
a warning that is not expected. Nothing of these is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``LEVEL.gds``
     - 
     - The merged layout with the kit's cells and SRAMs, and at the top the partition's GDS.
       Its structures carry their write date, so the file changes with every rebuild.
   * - ``LEVEL.lef``
     - 
     - The abstract: outline, pins and a blockage over each layer in use.
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow, typ, fast
     - The timing model of each corner, written in a session of its own without the port
       drivers.
   * - ``LEVEL.v``
     - 
     - The routed netlist, without supply connections.
   * - ``LEVEL_min.spef``, ``_typ.spef``, ``_max.spef``
     - min, typ, max
     - Parasitics of the final layout. The typical set is the nominal extraction. The other two
       scale every capacitance by 0.88 and 1.12 with the resistance unchanged, as sign-off
       extracts its corners. Time the slow corner with max and the fast with min.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func, shift
     - The constraints of each mode as signed off, resolved on the layout, so that they need
       neither the flow nor the sign-off helper. The port budgets name a reference register
       clock pin, and the reasons for the exceptions are kept with the project's constraints.
   * - ``manifest.tsv``
     - 
     - Each file with its view, corner or mode, the commit that built it and its SHA-256.

The read-back puts each LEF on the kit's own technology LEF into a layout database and each GDS
into KLayout, where the top cell, outline and pin labels must match the abstract. Each corner
and mode is then timed with the netlist, that corner's SPEF, the mode's SDC and the level's
own model, whose pins must equal the netlist's ports and whose operating point must be that of
the corner's cell library. Every loaded net must carry parasitics, and nothing may stay
unconstrained beyond what the constraints leave open on purpose (the asynchronous resets, the
forwarded clock and the divider's output into the AXI clock mux). OpenSTA, reading the
partition's netlist, maximum SPEF and functional SDC with the kit's slow libraries, gives
+0.45 ns of setup and +0.18 ns of hold without a warning. The other corners and modes, and the
top, were not tried there.

The top's timing model gives no arc to ``axi_aclk``, since a Liberty model states no generated
clock, nor to the constant response bits ``axi_bresp[0]`` and ``axi_rresp[0]``. Time the AXI
port on the netlist, SPEF and SDC, in which ``axi_aclk`` is a generated clock on its port.

The top reads the partition as a macro. Its flow places and repairs against the partition's
LEF and slow view, repairs hold after the clock tree against the fast view, and merges the
partition's GDS into its own. Sign-off times the top with all three partition views. These
are written from the partition's final database, each corner in a session of its own, without
the boundary drivers that the top replaces, each on the final database's own extraction of its
corner, with capacitance scaled as sign-off scales it (1.12 slow, 1.00 typical, 0.88 fast). The
partition's hand-off LEF and Liberty are those same files, and the top's read-back links the
partition from them.
