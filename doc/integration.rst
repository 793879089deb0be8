Bullace-MRX integration notes
=============================

Bullace-MRX is delivered as one hard block, ``bullace_mrx``, with the hardened partition
``detect_partition`` placed four times inside it. The chip has one instance of the block. This
document lists what the chip team needs to place, connect and time it. Ports and registers are
in the Bullace-MRX interface document, and the function in the Bullace-MRX specification.

Placement
---------

The block is a 3240 x 2160 um rectangle. Samples enter on the west edge, results leave on the
east edge, the AXI4-Lite port is on the north edge, and ``clk``, ``rst_n`` and the scan ports
are on the south edge with ``clk`` and ``rst_n`` at the southwest corner, beside the front end's
sample-clock PLL. The block routes signals on Metal1 to TopMetal1. TopMetal2 inside the outline
carries only the block's power ring and straps, and the chip grid connects to them on
TopMetal2.

Clocks
------

``clk`` is the 150 MHz core clock. The block makes its AXI4-Lite clock by dividing ``clk`` by
two and forwards it on ``axi_aclk``, so the configuration master must take its clock from that
pin. The AXI port's delays (6.7 ns each way) count from ``axi_aclk``. The core clock tree inside
the block has at most 5.1 ns of insertion delay and 0.8 ns of skew over both levels at the slow
corner, which the front end and the demapper are built to match.

Resets
------

``rst_n`` and ``axi_aresetn`` are asynchronous, active-low inputs. Each is sampled by its own
clock inside the block, so ``clk`` must run while ``rst_n`` is low, and the AXI clock, which
stops while the core is in reset, must run while ``axi_aresetn`` is low. Hold ``rst_n`` low for
at least 16 cycles of ``clk`` and ``axi_aresetn`` for at least 4 cycles of ``axi_aclk`` after
the core reset has ended. At power-on, release ``rst_n`` first.

Test
----

``test_mode`` high clocks the AXI registers from ``clk`` and lets both reset pins act directly.
Scan shift runs at 25 MHz with ``scan_en`` high, through 20 chains from ``scan_in[19:0]`` to
``scan_out[19:0]``. All clock gates open while ``scan_en`` is high. In functional mode tie
``scan_en`` and ``test_mode`` low.

Hand-off views
--------------

The hand-off set for each level is the GDS, the LEF abstract, the Liberty views at the slow,
typical and fast corners, the netlist, the SPEF of each corner and the SDC of each mode. The
layout flow does not reach routing yet, so no hand-off target exists. ``make abstract`` writes
the partition's LEF and slow Liberty view from its floorplan or placement, which is what the
top is placed against today.
