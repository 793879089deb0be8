Top sign-off: decks, shift-mode hold, slew and port buffers
===========================================================

The whole sign-off run at commit ``7af6490`` failed the top on DRC (15,360 ``metal1_pin_Offgrid``
markers), LVS inside the partition, shift-mode hold on the AXI inputs (-0.217 ns), slew at three
pins (up to 0.13 ns over) and port buffers (44 AXI ports). Each was traced to its cause on the
build of that commit and of commits ``c105d15`` to ``45474dc``.

Decks
-----

Every marker lies inside one of the five kit SRAMs of a partition instance, in the SRAM's own bit
line driver cell, whose Metal1 pin boxes start 1 nm off the grid in the kit's layout. The
partition's GDS as placed in the top is the partition's own file, cell for cell, so the merge was
not the cause. At its own level the partition's SRAMs are black boxes, and the top takes a
partition's GDS as checked only from a run of the partition whose DRC and LVS passed on that same
file. The two runs of commit ``7af6490`` were started side by side, and the top's decks began
before the partition's report existed, so they looked inside the partitions. With the partition's
report in place, ``signoff run signoff/bullace_mrx.toml --only drc,lvs`` on the same build gave::

    PASS  lvs          11 of 11 items passed, 660 s
            note: black boxes, not checked inside: detect_partition (passed in .../signoff/detect_partition/report.json)
    PASS  drc          3 of 3 items passed, 1236 s

The decks took 31 minutes in place of the 2 hours 20 minutes of the whole run. The top's sign-off
target now stops unless the partition's run is in place. The levels check still needs that run to
say PASS, which waits on the partition's mutants.

Shift-mode hold and slew
------------------------

The ECO stage repaired hold only under the functional constraints, and timed nominal extraction
at one corner, while sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one. Timed with both modes at both corners on the routed database of ``543363f``, the AXI inputs
miss hold in shift mode::

    Startpoint: axi_awaddr[9] (input port clocked by clk)
    Endpoint: u_axi_config.write_word[7]$_DFF_PN0_ ...
    Mode: shift   Corner: shift_slow
                     2.598    2.598   clock network delay (propagated)
                              -0.366   slack (VIOLATED)

In test mode the AXI registers take ``clk`` through the clock mux and land 0.56 ns after the
mean arrival that the input budget counts from, and each port drives the D pin directly, so hold
repair had no cell to delay the path behind. The fixes:

- Extraction rules of each corner are generated from the kit's by ``flow/tech/scale_rules.py``
  with capacitance scaled by 1.12, 1.00 and 0.88.
- The ECO stage loads the functional and the shift constraints, each timed at the slow and the
  fast corner. It repairs setup, limits and hold on the slow rules, then hold alone on the fast
  rules, and reports each corner on its own extraction. The partition's timing views are written
  from the same per-corner extraction.
- Every port gets a buffer beside its pin (inputs ``sg13g2_buf_2``, outputs ``sg13g2_buf_8``),
  kept from later repairs, since setup repair had removed the ``result_ready`` buffer again. A
  buffer joins the fence of the logic behind it where its spot lies inside that fence, which puts
  the result port's buffers in the result merge's fence. The AXI clock's output buffer had first
  joined the clock and reset fence of its driver and stood 2 mm from its pin.

.. list-table:: Top, ``signoff run --only slack,electrical,clocks``
   :header-rows: 1

   * - Item
     - Commit ``f2a47ea``
     - Build of ``45474dc``
   * - setup, func, slow
     - -0.012 ns
     - met, +0.288 ns over all modes and corners
   * - hold, shift
     - -0.217 ns slow, -0.146 ns typical
     - met, +0.092 ns over all modes and corners
   * - slew
     - 3 pins up to 0.13 ns over
     - met
   * - port buffers
     - 44 AXI ports without one
     - met
   * - port skew, func, result port
     - 0.72 ns slow (limit 0.5)
     - 0.587 ns slow, 0.507 ns typical
   * - port skew, shift, AXI divider
     - 1.84 ns (limit 1.2)
     - 1.84 ns

The partition on the same build passes slack, electrical and clocks (setup +0.450 ns, hold
+0.087 ns). The ECO stage's own figures are setup +0.17 ns and hold +0.08 ns at the top, and
+0.43 ns and +0.08 ns at the partition. Port skew stays open with the clock tree. These runs used
the RTL before the reset and factor-bank changes of the run record RTL freeze.

Slew on the scan enable tree
----------------------------

The whole run at commit ``d91b393`` passed slack but failed electrical on 15 pins of the
``scan_en`` tree, up to 3.68 ns against the 2.51 ns limit::

    load_slew95646/A                        2.507400    3.676140   -1.168739 (VIOLATED)

Both constrained modes hold ``scan_en`` and ``test_mode`` by case analysis, so the flow's timing
gave those nets no slew, while sign-off's electrical check reads them. The ECO stage now also
loads a mode ``limits`` with the port drivers and loads alone, no clock and no case analysis, in
which repair sees every net's slew and load. On the routed database of that run the stage then
left no pin over a limit, with setup +0.15 ns and hold +0.09 ns.

Repair at global routing
------------------------

With the partition of the new factor engine, the top ended the ECO stage at -1.17 ns on the FFT's
twiddle products, after +0.17 ns at the clock tree stage and -1.03 ns at global routing. The
electrical repair at global routing had found 684 slew, 134 fanout and 6 capacitance misses and
300 long wires, and put 11,504 buffers on 10,938 nets. On the failing path they form chains of
one-load buffers about 40 um apart, each of 0.1 to 0.25 ns. With the limits repaired on the slow
corner's extraction in the ECO stage, the top now repairs only setup at global routing:

.. list-table:: Top, build of commit dffe084 with the new partition
   :header-rows: 1

   * - Stage
     - Electrical repair at global routing
     - Without it
   * - global route setup
     - -1.03 ns
     - +0.27 ns
   * - detailed route setup
     - -1.04 ns
     - +0.36 ns
   * - ECO stage setup, hold
     - -1.17 ns, +0.08 ns
     - +0.21 ns, +0.08 ns
   * - cell area
     - 6,269,700 um2
     - 6,161,025 um2
   * - tightest gcell at global route
     - 140%
     - 109%

AXI divider and the clock structure
-----------------------------------

With the clock structure of the run record Top clock tree merged, the ECO stage ended at hold
-3.26 ns on the AXI inputs in shift mode. The structure moves the AXI divider and clock mux to the
AXI registers in the north, but a buffer that placement repair had put on the divider's output
stayed in the clock and reset fence at the southwest corner. The divided clock is defined on the
gate after the divider register, so the tree stage took that buffer for a data load, and the
divided clock ran 4 mm to the corner and back (4.2 ns); the test-mode input was then padded with
40 buffers to match it. The tree stage now removes placement repair's buffers from the divider's
output before it splits the divider's loads:

.. code-block:: text

   before: divider clock pin 1.698 ns, test-mode input 5.338 ns against the divided clock's 5.933 ns (40 pads)
   after:  divider clock pin 1.698 ns, test-mode input 2.027 ns against the divided clock's 2.033 ns (7 pads)

On the build of commit ``2c10a26`` the top ends the ECO stage at setup +0.39 ns and hold
+0.01 ns, and ``signoff run --only slack,electrical,clocks`` passes every item (setup +0.402 ns,
hold +0.062 ns, port skew met at every corner and mode). The clock check over both levels gives
insertion 2.97 ns and skew 0.698 ns. Flat timing meets every mode and corner but shift mode at the
fast corner, where the ``axi_aclk`` output misses hold by 0.064 ns against port budgets counted
from the mean arrival over both levels' registers.
