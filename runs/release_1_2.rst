Release 1.2
===========

Release 1.2 lets software take counts out of ``CUT_DROPS``, ``BUSY_DROPS`` and ``RESYNC_COUNT`` by
writing back what it has read, and sets the ``ID`` version byte to 0x02 (interface, Counter
subtraction). It is an ECO on the routed top of release 1.1: the release 1.1 sources build the
base layout unchanged, the changes to the RTL, model, case generator, bench and cases are the
patches ``eco/rtl.patch`` and ``eco/bench.patch``, and the level ``bullace_mrx_eco1`` holds the
ECO's database, its own constraints and its sign-off. The partition is not touched.

The patch
---------

The counters keep their release 1.1 next-count logic. A take replaces that count with a value
from a subtraction that the three counters share, since one write takes from one counter:
``count_take`` selects the written counter, holds the edge's increments at 65,535 and subtracts
the strobed value, stopping at zero, with a carry-save stage and a parallel-prefix sum;
``take_pick`` chooses the outcome with or without the edge's count for ``BUSY_DROPS`` and
``RESYNC_COUNT``; and ``take_replace`` puts the outcome in front of each counter's data input on
the take's edge. The take lands on core edge ``A + 2``, where the AXI clock rises, and the AXI
write registers reach the counters over two core cycles (the ECO level's functional
constraints). ``write_value`` gains bits 15:12 and the read data of ``ID`` its new byte.

The ECO stage (``flow/bullace_mrx_eco1/eco.tcl``) reads the routed top of release 1.1 and:

- builds the patch from two syntheses of the patched RTL: the whole design, from which the data
  inputs of the changed registers (``axi_rdata[1:0]``) and the new ``write_value[15:12]`` are
  copied back to registers and ports, and the three modules alone, whose ports join the routed
  top's registers, its release 1.1 next counts and the counters' data inputs by the port map in
  ``flow/bullace_mrx_eco1/setup.tcl``;
- adds the four write registers to the scan chain after ``write_value[11]`` and clocks them from
  leaves of the AXI clock's tree with room under the fan-out limit, and gives a buffer to each
  start net that the new loads take over the limit;
- sweeps the gates that read nothing afterwards;
- locks every start cell, spreads the new cells with the placer in a 250 um window around the
  counters, places the cells beside the counters on the nearest free sites and legalizes the
  rest;
- sizes and buffers the new cells alone, with every start cell and start net held, routes the
  touched nets again and repairs the new cells on extracted wires, and mends hold with delay
  cells in front of the first new input on each short path.

How it was built
----------------

``make signoff THREADS=4`` ran on a clean checkout of commit ``b87d582`` with an empty build folder
in 119 minutes. It rebuilt the partition and the top of release 1.1 with their recorded figures
(partition ``SIGNOFF PASS``, top ``SIGNOFF OPEN`` on mutants, the same layouts as release 1.1) and
then the ECO, whose routed DEF is byte for byte that of the development build. Its ``--record``
wrote the ECO level's first rows into ``runs/signoff.csv`` and left the other rows as they were;
that file was committed unchanged in the checkout as commit ``55b1b66``, and ``make release`` and
``make handoff`` then ran on ``55b1b66`` with no file of the checkout changed. The record was not
committed before ``make signoff``, so this build differs from a strictly clean sequence in that one
file, which ``make signoff`` itself wrote.

::

   make signoff, partition:  SIGNOFF PASS detect_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, top:        SIGNOFF OPEN bullace_mrx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   make signoff, ECO level:  SIGNOFF OPEN bullace_mrx_eco1 (not signed off): 29 passed; open: mutants, goals; not applicable: rebuilt, faults, record
   make release, partition:  SIGNOFF PASS detect_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make release, top:        SIGNOFF FAIL bullace_mrx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   make release, ECO level:  SIGNOFF FAIL bullace_mrx_eco1 (not signed off): 30 passed; failed: mutants, goals; not applicable: rebuilt, faults

``make release`` took 32 minutes and ``make handoff`` 58 seconds. The ECO level's release run
passes its comparison with the committed record. The hand-off's manifests name ``55b1b66`` on
every file, and the ECO level's views in ``build/handoff/bullace_mrx_eco1/`` read back with slow
functional setup +0.157 ns (into ``BUSY_DROPS``) and fast hold +0.099 ns on the views' own
extraction corners, against +0.175 and +0.100 ns for the base top's views.

Figures
-------

The figures below are those of that build: the ECO stage's report ``change.rpt``, the sign-off
run of the level, and the project's own steps of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 ECO
   * - Cells added (sign-off [frozen])
     - 654, of which 538 from the three modules, 59 from the registers' cones, 4 write registers,
       4 input buffers and 7 fan-out buffers, and the rest from sizing, buffering and 12 hold cells
   * - Cells removed
     - 20, the swept gates and hold buffers of the old ``axi_rdata[1:0]`` next state
   * - Cells resized, cells moved
     - 0 and 0
   * - Nets routed again
     - 1,141 by the sign-off comparison; 829 whose wires the ECO stage removed, the rest moved by
       the router beside them
   * - Frozen items
     - placement, pins, pin order, outline and clock tree pass, with the 20 swept cells and the
       four new clock sinks named

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Sign-off setup, slow corner
     - +0.274 ns (AXI reset port to its synchronizer)
     - +0.259 ns (the same path)
   * - Sign-off hold, fast corner
     - +0.099 ns
     - +0.099 ns
   * - Flat timing, func slow setup and fast hold
     - +0.295 and +0.090 ns
     - +0.295 and +0.090 ns
   * - ECO stage's own worst setup (extracted, all corners)
     - +0.17 ns
     - +0.16 ns
   * - Clock tree over both levels (clock check)
     - 2.770 ns insertion, 0.470 ns skew
     - 2.789 ns, 0.488 ns, the latest sink the new ``write_value[15]``
   * - Port skew, shift mode
     - 1.001 ns
     - 0.994 ns
   * - Static IR drop, worst rail
     - 0.143%
     - 0.143%
   * - Power on the sustained workload
     - 402.4 mW
     - 402.5 mW
   * - Cell area at sign-off
     - 877,553 um2
     - 886,064 um2
   * - Scan shift, DRC, LVS, equivalence, symbol rate
     - pass, 575 cycles
     - pass (20 chains with the four new registers), 575 cycles
   * - Mutants, all and control
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20, the same survivors

The worst setup path is release 1.1's own, from the ``axi_aresetn`` port to the AXI reset
synchronizer. Its last net, from ``load_slew94648`` to the synchronizer's first stage, came out of
the ECO's routing 0.012 ns slower (0.3165 to 0.3289 ns, with the slew from 0.788 to 0.816 ns),
since the router moves neighbouring wires when it routes the touched nets. The level's goal of
setup within 2% of release 1.1 (+0.2682 ns) is therefore missed by 0.009 ns and stands in the open
items.

Attempts
--------

The patch went through three designs before it met setup, each judged after routing:

#. The cones of the changed registers copied from the patched synthesis, with each counter's
   whole next state rebuilt (550 to 1,000 cells). The region around the counters is full, so
   the cells spread 100 to 250 um, and the counters' paths missed by 3 to 5 ns.
#. The take moved to ``A + 2`` so that the write registers reach the counters in two core
   cycles, with a subtraction of parallel prefix beside each counter and the outcomes chosen by
   the late count: -0.5 to -0.9 ns, the counters' own single-cycle paths through the rebuilt
   logic now binding.
#. The release 1.1 next counts kept as they were routed, with one shared subtraction and two
   small selects in front of the counters (the patch above). The modules' weakest cell sizes
   are left out of their synthesis, the placer spreads the cells in a window, and the legalizer
   places the rest: +0.16 ns at the ECO stage and +0.259 ns at sign-off. Legalizing on the
   nearest free sites alone gave -1.3 to +0.13 ns from the same placement, and the placer's own
   legalizer kept it within +0.10 to +0.16 ns over windows of 250 to 350 um.

What was not done
-----------------

- The premise of the multicycle path, that the AXI write registers never change on a core edge
  where the AXI clock falls, was asserted in a scratch copy of the bench and seen to fail when a
  register was forced to change on such an edge, but the sign-off command rejects a bench that
  reads signals inside the design, so the assertion is not committed. The premise holds by
  construction (specification, Configuration).
- The review of the changed interface (design review, rows I1 to I10) is answered by rules for
  software in three rows; the others stay open.
- No second timer was run on the ECO level's views.
