Bullace-MRX integration notes
=============================

Bullace-MRX is delivered as one hard block, ``bullace_mrx``, a 3240 x 2160 um rectangle that
holds four instances of the hardened partition ``detect_partition`` (2340 x 507.5 um, placed R0
in one column). The chip has one instance of the block. Ports and registers are specified in the
Bullace-MRX interface document and the function in the Bullace-MRX specification.

The partition is signed off, and its release run gives ``SIGNOFF PASS``. The top's release run
fails on its mutant count alone, with 25 of 30 mutants caught against 26, and passes its other
30 checks. The other open items stand with their figures in the project's list of open items.

Every figure in this document comes from one build, the release run. It is ``make signoff`` from
a clean checkout of commit ``d5c179f``, advanced to commit ``f934d82`` (which changes only the
list of open items) before the top's sign-off run. Its figures are taken from three sources,
named at each table:

- The reports of ``make signoff``, which are the sign-off report of each level, the clock tree
  check, flat timing and the scan shift simulation.
- The release runs ``signoff run --release`` of both levels on that build.
- The read-back of ``make handoff`` on that build (slow corner with maximum RC, typical, fast
  corner with minimum RC, 5% derates).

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
the ``clk`` pin (read-back, functional mode).

.. list-table::
   :header-rows: 1

   * - Interface
     - Port registers
     - Slow, earliest to latest (ns)
     - Typical (ns)
     - Fast (ns)
   * - Sample input, from the front end
     - 51
     - 2.889 to 2.922
     - 1.832 to 1.856
     - 1.252 to 1.278
   * - Result output and ``result_ready``, to the demapper
     - 100
     - 2.851 to 2.885
     - 1.861 to 1.881
     - 1.307 to 1.319
   * - AXI4-Lite registers
     - 98
     - 2.715 to 2.724
     - 1.710 to 1.717
     - 1.156 to 1.162
   * - ``axi_aclk`` at its pin
     - 
     - 2.796 to 3.154
     - 1.749 to 1.981
     - 1.168 to 1.331

At the slow corner the front end therefore sees an insertion delay of 2.89 to 2.92 ns, within
33 ps across its port, and the demapper one of 2.85 to 2.89 ns, within 34 ps. Sign-off holds
the port registers of each clock within 0.5 ns of their mean. On its own extraction the
register of ``clk`` furthest from the mean lies 0.183 ns from it at the slow corner (a sample
input register), 0.145 ns at the typical corner and 0.131 ns at the fast corner (a result
register). The AXI registers lie within 5 ps of their mean at every corner.

Over every flip-flop and SRAM clock pin of both levels, the clock tree check of the release run
measured 2.872 ns of insertion delay against the limit of 5.1 ns and 0.607 ns of skew against
the limit of 0.8 ns, at the slow corner with OCV and clock reconvergence pessimism removed
(0.629 ns without it). The latest sink is an SRAM of the corner turn and the earliest a factor
bank SRAM of ``u_partition1``. The check leaves out the register of the AXI clock divider,
which the clock reaches at 1.659 ns. Inside a partition the port registers see the clock 1.63
to 1.67 ns after the partition's clock pin at the slow corner (read-back).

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
partition's timing models.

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
     - +0.193
     - +0.282
     - +0.173
     - +0.090
   * - ``bullace_mrx``
     - shift
     - +8.658
     - +0.282
     - +0.173
     - +0.090
   * - ``detect_partition``
     - func
     - +0.229
     - +0.242
     - +0.147
     - +0.075
   * - ``detect_partition``
     - shift
     - +24.492
     - +0.242
     - +0.147
     - +0.075

Every path meets its check. The worst top setup path ends at the recovery check of the result
merge's reset synchronizer, and in shift mode at the forwarded ``axi_aclk``. The worst top hold
is an address or data input of an FFT SRAM at the slow and fast corners. The partition's worst
setup path ends in a CORDIC stage of the factor engine and its worst hold at an SRAM input of
the channel store. Sign-off extracts the layout afresh and reads +0.346 ns of
setup and +0.096 ns of hold at the top, and +0.489 ns and +0.084 ns at the partition, over every
mode and corner. Flat timing of both levels together reads +0.316 ns of setup and +0.092 ns of
hold. Sign-off's extraction is not the hand-off SPEF, so the figures differ.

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
after its reset ends. The result merge and the partitions take the core reset at once and
release it through two registers of their own, so the result port is idle from the edge on
which the core reset acts. The result merge leaves reset two edges after the rest of the core
and the partitions one edge later, as the interface document gives cycle by cycle (Resets).

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` must be tied low. ``test_mode`` high clocks
the AXI registers from ``clk`` and lets both reset pins act directly, bypassing their
synchronizers, so that the tester controls them. ``scan_en`` high shifts every chain and opens
every clock gate. Shift runs at 25 MHz.

Every register lies on one of 20 chains. The top connects chains 0 to 15 straight to the
partitions, chain ``4p + c`` being chain ``c`` of ``u_partition<p>``, and chains 16 to 19 run
through the top's own logic. The lengths are those of the release run's build.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Flip-flops per chain
   * - 0 to 15
     - the partitions, four chains each
     - 1303, 1303, 1303 and 1300 for chains ``c`` = 0 to 3 of each partition
   * - 16, 17, 18, 19
     - the top's own logic
     - 2120, 2110, 2119, 2131

Within a chain the flip-flops follow a serpentine over the rows, west to east and back, so the
order is that of the layout and is given by the hand-off netlist, from each ``scan_in`` through
the ``SCD`` and ``Q`` pins of the scan flip-flops to the ``scan_out`` of the same index. The
project's scan shift simulation of the routed netlists passed every chain of both levels in the
release run. No lockup latch is placed where a chain changes clock branch. Shift hold is
repaired on every hop instead, and sign-off reads shift-mode hold at +0.096 ns at the top and
+0.084 ns at the partition, both at the fast corner.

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
supplies on the pins. The activity comes from a simulation without cell delays, so glitch power
is left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Power (mW)
     - IR drop, VDD
     - IR drop, VSS
   * - ``detect_partition``
     - real-time run, one tone every 18 cycles, from 49,845 to 106,839 ns
     - 70.16
     - 0.183% (2.20 mV)
     - 0.062% (0.74 mV)
   * - ``bullace_mrx``
     - sustained workload, symbols 17 to 54, from 73,827 to 219,446 ns
     - 403.2, of which 122.6 in the top's logic and SRAMs and 70.16 in each partition
     - 0.120% (1.44 mV)
     - 0.193% (2.31 mV)

The top's drop still leaves out the partitions' current. The top's power report gives the four
partition instances no power of their own and counts the 70.16 mW of each only in its total, so
the top's drop is taken without any current drawn by the partitions. The combined drop of the
two levels is therefore not measured, although each figure lies far within its share.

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

Each level's folder holds 11 files besides the manifest. The manifests of the release run's
build name commit ``f934d82`` with the mark ``-dirty`` on every file, because ``make signoff``
writes its figures into the checkout's ``runs/signoff.csv``.

The read-back puts each LEF on the kit's own technology LEF into a layout database and each GDS
into KLayout, where the top cell, outline and pin labels must match the abstract. Each corner
and mode is then timed with the netlist, that corner's SPEF, the mode's SDC and the level's
own model, whose pins must equal the netlist's ports and whose operating point must be that of
the corner's cell library. Every loaded net must carry parasitics, and nothing may stay
unconstrained beyond what the constraints leave open on purpose (the asynchronous resets, the
forwarded clock and the divider's output into the AXI clock mux). On the release run's build
the GDS of each level read back with the outline of its abstract, 262 pin labels at the top and
134 at the partition. OpenSTA 3.1.0, reading the same netlist, SPEF and SDC of each corner and
mode with the kit's libraries and, at the top, the partition's model of that corner, gives the
read-back's worst slacks without a warning at every corner and mode of both levels. The one
exception is the top's shift-mode setup, which it reads 0.14 to 0.30 ns larger than the
read-back, whose worst endpoint there is the ``axi_aclk`` port.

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
