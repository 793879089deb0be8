Bullace-MRX integration notes
=============================

Bullace-MRX is delivered as one hard block, ``bullace_mrx``, a 3240 x 2160 um rectangle that
holds four instances of the hardened partition ``detect_partition`` (2340 x 507.5 um, placed R0
in one column). The chip has one instance of the block. Ports and registers are specified in the
Bullace-MRX interface document and the function in the Bullace-MRX specification.

The partition is signed off, and its release run gives ``SIGNOFF PASS`` with 30 checks passed.
The top's release run gives ``SIGNOFF FAIL`` on its mutant count alone, with 25 of 30 mutants
caught against 26, and passes its other 30 checks, among them the comparison of its figures
with the committed record. The other open items stand with their figures in the project's list
of open items.

The block as released is revision 0x02, the ECO of release 1.2 (section Release 1.2), whose
figures come from the release 1.2 build (run record Release 1.2). Release 1.3 hands off the same
layouts and views: its build (run record Release 1.3) rebuilt them with the same figures, the
partition's RTL changed only where ``PIPES`` is 2 or 3, and its hand-off manifests name commit
``20c7310``. Its release run gives ``SIGNOFF FAIL`` on its
mutant count and on its own goal of setup within 2% of release 1.1 (+0.259 ns against +0.268 ns),
and passes its other 30 checks, the frozen check and the record among them. Every other figure in this
document comes from the release 1.1 build, whose layouts the release 1.2 build rebuilt unchanged: ``make signoff``,
``make release`` and ``make handoff`` ran one after the other on a clean checkout of commit
``3e20e0e`` with an empty build folder, and none of them changed a file of the checkout.
Its figures are taken from three sources, named at each table:

- The reports of ``make signoff``, which are the sign-off report of each level, the clock tree
  check, flat timing and the scan shift simulation.
- The release runs ``signoff run --release`` of both levels on that build.
- The read-back of ``make handoff`` on that build (slow corner with maximum RC, typical, fast
  corner with minimum RC, 5% derates).

Release 1.2
-----------

Release 1.2 is revision 0x02 of the block: ``ID`` reads 0x4D525802, and a write to
``CUT_DROPS``, ``BUSY_DROPS`` or ``RESYNC_COUNT`` takes its strobed low 16 bits out of that counter
on the second core edge after the write is accepted, after the edge's own count and stopping at
zero (interface, Counter subtraction). Software writes back the value that it has read and keeps
to the interface's three rules for resets and outstanding writes. Nothing else at the ports
changes, and ``axi_wdata[15:12]`` is now read.

The change is an ECO on the routed top of release 1.1, and the block to integrate is the ECO's
database, ``build/bullace_mrx_eco1/eco/eco.odb``, with its final DEF, netlist, SPEF and GDS in
``build/bullace_mrx_eco1/final/``. Its outline, pins, pin order, placement of every release 1.1
cell and clock tree are those of release 1.1, as its sign-off run's frozen check confirms, with
the exceptions named there: 20 gates swept from the old read data logic and four new write
registers on leaves of the AXI clock's tree. The partition is not touched, so its views are those
of release 1.1.

``make handoff`` writes the views of the changed top to ``build/handoff/bullace_mrx_eco1/``, with
the file names of the design (``bullace_mrx.gds``, ``bullace_mrx_slow.lib`` and the rest) and a
manifest that also lists the ECO's sign-off configuration and layout files with their SHA-256.
The base top's views stay in ``build/handoff/bullace_mrx/``. The functional SDC of the ECO's views
holds the top's constraints and the ECO's multicycle path from the AXI write registers to the
three counters, whose reason stands with the project's constraints.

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
     - 2.742 to 2.779
     - 1.741 to 1.770
     - 1.191 to 1.214
   * - Result output and ``result_ready``, to the demapper
     - 100
     - 2.829 to 2.846
     - 1.818 to 1.833
     - 1.255 to 1.269
   * - AXI4-Lite registers
     - 98
     - 2.807 to 2.813
     - 1.773 to 1.783
     - 1.197 to 1.209
   * - ``axi_aclk`` at its pin
     - 
     - 2.868 to 3.234
     - 1.802 to 2.041
     - 1.205 to 1.373

At the slow corner the front end therefore sees an insertion delay of 2.74 to 2.78 ns, within
37 ps across its port, and the demapper one of 2.83 to 2.85 ns, within 17 ps. Sign-off holds
the port registers of each clock within 0.5 ns of their mean in functional mode (158 registers
of ``clk`` and 97 of the AXI clock) and within 1.2 ns in shift mode, whose check takes in 3601
registers of ``clk``. On its own extraction it finds the following distances from the mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, func (ns)
     - AXI clock, func (ns)
     - ``clk``, shift (ns)
   * - Slow
     - 0.081
     - 0.004
     - 1.001
   * - Typical
     - 0.065
     - 0.006
     - 0.638
   * - Fast
     - 0.055
     - 0.007
     - 0.437

In functional mode the register of ``clk`` furthest from the mean is a skid register of the
result merge at every corner, late. In shift mode it is the register of the AXI clock divider,
early.

Over every flip-flop and SRAM clock pin of both levels, the clock tree check of ``make signoff``
measured 2.770 ns of insertion delay against the limit of 5.1 ns and 0.470 ns of skew against
the limit of 0.8 ns, at the slow corner with a 5% derate and clock reconvergence pessimism
removed (0.492 ns without it). The latest sink is an output register of the FFT's last stage and
the earliest a bank SRAM of the store in ``u_partition3``. The check leaves out the register of
the AXI clock divider, which the clock reaches at 1.644 ns, and the lockup latches. Inside a
partition the port registers see the clock 1.74 to 1.85 ns after the partition's clock pin at
the slow corner (read-back), and sign-off finds the partition's 171 port registers within
0.077 ns of their mean at the slow corner, 0.054 ns at the typical corner and 0.039 ns at the
fast corner.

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
     - +0.175
     - +0.251
     - +0.177
     - +0.100
   * - ``bullace_mrx``
     - shift
     - +8.627
     - +0.251
     - +0.177
     - +0.100
   * - ``detect_partition``
     - func
     - +0.191
     - +0.240
     - +0.142
     - +0.071
   * - ``detect_partition``
     - shift
     - +18.980
     - +0.240
     - +0.142
     - +0.071

Every path meets its check. The worst top setup path ends at a twiddle register of the FFT at
the slow corner and at the AXI reset's synchronizer at the typical and fast corners, and in
shift mode at the forwarded ``axi_aclk``. The worst top hold is a data input of an SRAM of the
FFT's first stage at the slow corner and a register of an FFT delay line at the typical and fast
corners, in both modes. The partition's worst setup path ends in a CORDIC stage of the factor
engine, and in shift mode at the scan data input of a register behind a lockup latch (the
partition's second reset register at the slow and typical corners, a result register of the
detect engine at the fast corner). Its worst hold is an input of an SRAM of the store in both
modes: the channel store's data input at the slow corner, a bank's data input at the typical
corner and a bank's address input at the fast corner.

Sign-off extracts the layout afresh and reads +0.274 ns of setup and +0.099 ns of hold at the
top, and +0.426 ns and +0.082 ns at the partition, over every mode and corner. Flat timing of
both levels together reads +0.295 ns of setup, in functional mode at the slow corner, and
+0.090 ns of hold, at the fast corner in both modes. Sign-off's extraction is not the hand-off
SPEF, so the figures differ.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is sampled by its own clock
through a two-register synchronizer. The AXI reset takes effect on the second rising edge of
``axi_aclk`` after it falls and ends on the second edge after it rises. The core reset then
reaches each region of the core through a reset pipeline of five register stages on the core
clock. Edges are rising edges of ``clk``, counted from the first at which ``rst_n`` is low
(edge 1) and, for the release, from the first at which it is high again (release edge 1).
Every region enters reset on edge 7 and leaves it after release edge 7, and the logic inside
the partitions leaves reset after release edge 9. ``axi_aclk`` stays low through the reset and
first rises on release edge 10, then on every second edge.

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

At power-on, release ``rst_n`` first. No core output is defined before edge 7 of the first core
reset. The AXI port's outputs are defined only once an AXI reset has taken effect after the
first core reset ends, so ``axi_aresetn`` is never released together with ``rst_n`` and stays
low for its minimum length after the core leaves reset. A transfer may be offered on any port
in the first cycle after its reset ends. Every region of the core, the result merge included,
enters and leaves reset on the same edge, so the result outputs are low after edge 7, as the
interface document gives cycle by cycle (Resets).

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` must be tied low. ``test_mode`` high clocks
the AXI registers from ``clk`` and lets both reset pins act directly, bypassing their
synchronizers and the core reset's stages, so that the tester controls them. Leave test mode
while ``clk`` is low and both resets are low, after at least two rising edges of ``clk`` with both
resets and ``scan_en`` low, and release the resets as at power-on. ``scan_en`` high shifts every
chain and opens every clock gate. Shift runs at 25 MHz.

Every register lies on one of 20 chains. The top connects chains 0 to 15 straight to the
partitions, chain ``4p + c`` being chain ``c`` of ``u_partition<p>``, and chains 16 to 19 run
through the top's own logic. The lengths are those of the scan shift simulation of this build.
A lockup latch adds no shift cycle, so each chain is as long as its count of flip-flops.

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
     - 2132, 2112, 2163, 2119

Within a chain the flip-flops of each clock branch are taken together, in a serpentine over the
rows, so the order is that of the layout and is given by the hand-off netlist, from each
``scan_in`` through the ``SCD`` and ``Q`` pins of the scan flip-flops, and the ``D`` and ``Q``
pins of any lockup latch between them, to the ``scan_out`` of the same index. The project's scan
shift simulation of the routed netlists passed every chain of both levels on this build.

Where a chain passes from one clock branch to the next, a lockup latch (``sg13g2_dllrq_1``,
named ``scan_lockup_latch_<n>``, reset tied high) follows the last flip-flop of the first
branch. The hand-off netlists hold 25 latches in the top's own logic and 9 in the partition, 61
in the block. Each latch is clocked on its ``GATE_N`` pin by the clock net of the flip-flop that
feeds it, so it is transparent while that clock is low. At the top, 18 latches are clocked from
the FFT's clock gates, 4 from the core clock, 2 from the AXI clock and one from the divider's
trunk. The partition's nine are clocked from its three clock gates. Every latch drives exactly
one scan data input, through buffers and inverters at most.

The top's functional constraints make every path from a latch false, because ``scan_en`` low
deselects the scan data input that it drives. The partition's functional constraints name no
exception for its latches. The shift mode times the latches at both levels. Of the shift-mode
paths that end at a register, the worst at the top in sign-off runs from a latch to the scan
data input of a result merge register (+15.678 ns at the slow corner), and the partition's from
a latch to the scan data input of its second reset register (+19.026 ns). Sign-off reads
shift-mode hold at +0.099 ns at the top and +0.082 ns at the partition, both at the fast corner
and both on a functional path.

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
     - 69.66
     - 0.106% (1.27 mV)
     - 0.044% (0.53 mV)
   * - ``bullace_mrx``
     - sustained workload, symbols 17 to 54, from 73,827 to 219,446 ns
     - 402.4, of which 123.7 in the top's logic and SRAMs and 69.66 in each partition
     - 0.116% (1.39 mV)
     - 0.143% (1.71 mV)

The top's power report gives the four partition instances no power of their own and counts the
69.66 mW of each only in its total. The top's drop analysis, however, assigns each partition
instance those 69.66 mW (402 mW in all), so the top's drop includes the current that the
partitions draw through the top's grid. The drop inside a partition adds to it. The two levels'
worst drops add up to 0.222% on ``VDD`` and 0.187% on ``VSS``, within the limit of 3%. No single
analysis computes the combined drop.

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

Each level's folder holds 11 files besides the manifest. The manifests of this build name
commit ``3e20e0e`` on every file, with no local change, since ``make signoff`` and ``make
handoff`` ran on a clean checkout of that commit.

The read-back puts each LEF on the kit's own technology LEF into a layout database and each GDS
into KLayout, where the top cell, outline and pin labels must match the abstract. Each corner
and mode is then timed with the netlist, that corner's SPEF, the mode's SDC and the level's
own model, whose pins must equal the netlist's ports and whose operating point must be that of
the corner's cell library. Every loaded net must carry parasitics, and nothing may stay
unconstrained beyond what the constraints leave open on purpose (the asynchronous resets, the
forwarded clock, the divider's output into the AXI clock mux and, at the top, the scan data
inputs behind a lockup latch). On this build the GDS of each level read back with the outline of
its abstract, 262 pin labels at the top and 134 at the partition, and every corner and mode of
both levels was timed. No second timer was run on this build's views, so the read-back's
slacks stand without a cross-check.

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
