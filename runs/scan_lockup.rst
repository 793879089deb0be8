Scan lockup latches
===================

The scan chains were stitched in a serpentine over the rows, with no regard to the clock tree, and
every hop that passed from one clock branch to another was left to hold repair. These runs order
each chain by clock branch and put a lockup latch on each hop that still changes branch. Both levels
were rebuilt with ``make eco``, ``make views`` and ``make final`` at 4 threads from synthesis, the
partition first and the top on its new views, on a build of commit ``e037d8f``. The figures before
are those of the release run (commit ``d5c179f``), read from its build.

Cause
-----

A branch is the source of a register's clock (``clk``, a clock gate or the AXI clock mux) and, at
the top, the trunk that the clock structure gives it, since the result merge and the divider are fed
from trunks of their own. The structure balances only the middles of its branches, whose late
arrivals spread over 0.313 ns in the release run. Hold repair put 1,239 hold buffers and delay cells
on the top's scan hops, 1,231 of them on the 774 hops that change branch. At the partition the tree
builder balances its three gated branches, and its 282 changes of branch took no hold cell.

Fix
---

The stitch finds each register's branch from the netlist, through buffers and inverters, and at the
top also applies the structure's own rule for the result merge's fence and the divider. Within a
chain the units of each branch are taken together in serpentine order. The largest branch gives the
first run, and every other run, forwards or backwards, is inserted where it adds the least scan
wire. A hop that still changes branch gets an ``sg13g2_dllrq_1`` beside its launching register,
clocked by that register's clock net, with its reset tied high. A first synchronizer stage never
launches into a latch, and no chain ends on one or on the divider.

Taken end to end in the order in which the serpentine first reaches them, the runs left hops of
2.6 mm from the corner turn to the result merge's strip at the top. The functional mode times the
path from a latch to the next scan input over half a period, and the ECO stage ended at -0.42 ns
setup on two of them::

   Startpoint: scan_lockup_latch_11 (negative level-sensitive latch clocked by clk)
   Endpoint: u_result_merge.partition_queue[1].ready$_DFF_PP0_
                                   -0.42   slack (VIOLATED)

With the runs inserted at their cheapest place, the partition's nine hops that change branch are at
most 82 um long after placement, and 26 of the top's 31 at most 229 um. Five at the top still cross
the partitions between the corner turn and the result merge (2.5 to 3.3 mm), since no other top
register lies between them. The top's functional constraints now make the paths from the latches
false, because each latch feeds only a scan data input, which ``scan_en`` low deselects, and the
equivalence check, with ``scan_en`` low and each latch read as a buffer, proves that no register or
output reads them. The shift mode still times them. Placement reads the constraints again after the
stitch, so that it sees the exception.

The clock structure moves each latch with its launching register, clocks the divider's latch from
the divider's trunk, and leaves latches out of the spreads that it balances. The divider's scan load
no longer needs a delay cell. Two faults of the structure showed on the new top netlist and were
mended. A synthesis buffer between the divider and the AXI clock mux stayed at the southwest corner
when the divider moved north, which put the divided clock at 5.9 ns, so every buffer on the
divider's output is now removed before the tree. The first padding buffer at the core tap gained
0.035 ns, since it also took the tap's load off the trunk, and the twelve that this step asked for
put the core branch 0.7 ns late, so no step is now taken below the first guess of 0.08 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - changes of branch in serpentine order
     - 282
     - 282
     - 774
     - 781 on this layout
   * - lockup latches
     - 0
     - 9
     - 0
     - 31
   * - scan wire between units at the stitch
     - 157,205 um
     - 155,440 um
     - not counted
     - 408,244 um (461,986 um in this layout's serpentine)
   * - longest hop that changes branch, at the stitch
     - not counted
     - 648 um
     - not counted
     - 2,881 um, corner turn to result merge
   * - cells on scan hops after the ECO stage
     - 97
     - 42
     - 1,542
     - 283
   * - of them hold buffers and delay cells
     - 0
     - 0
     - 1,239 (1,231 on hops that change branch)
     - 17
   * - shift-mode hold WNS, slow, typical and fast corners (sign-off)
     - +0.254, +0.158, +0.084 ns
     - +0.262, +0.162, +0.062 ns
     - +0.296, +0.176, +0.096 ns
     - +0.233, +0.176, +0.086 ns
   * - setup and hold after the ECO stage (flow)
     - +0.23, +0.07 ns
     - +0.18, +0.04 ns
     - +0.19, +0.09 ns
     - +0.26, +0.08 ns
   * - setup and hold over all modes and corners (sign-off)
     - +0.489, +0.084 ns
     - +0.415, +0.062 ns
     - +0.346, +0.096 ns
     - +0.390, +0.086 ns
   * - cells after placement
     - 90.0%
     - 89.6%
     - region 70.0%
     - region 69.8%

The worst shift-mode hold at every corner of both levels is a functional path, which the shift mode
times as well: into an SRAM's data input, and at the top's typical corner into a plain register of
the corner turn. No scan hop sets any of these figures.

The scan shift simulation of the routed netlists passed at both levels, each chain as long as its
count of flip-flops, so the latches add no shift cycle: 1303, 1303, 1303 and 1300 registers at the
partition, as in the release run, and 2120, 2104, 2125 and 2131 in the top's own chains, which the
stitch cut at other unit boundaries in this layout (2120, 2110, 2119 and 2131 in the release run).
``make equiv`` proved both levels' netlists after the ECO stage equal to the RTL (19 s at the
partition, 7 s at the top), and a copy of the routed partition in which one latch drives a
register's functional input was found not equivalent. The floorplan and scan check passes through
the latches, and failed on a copy of the partition's placement with one latch's data input cut (the
chain then does not start at a scan input, and 635 flip-flops are on no chain).

Sign-off with ``--only timing,structure,crossings,equiv``, each level into an out folder of its
own, passed all 11 checks at both levels (parasitics, corners, electrical, slack, exceptions,
clocks, constrained, sdc, structure, crossings and equiv), with 9 and 31 latches listed:

.. code-block:: text

   detect_partition  figures: period_ns=6.666 setup_slack_ns=0.41495 hold_slack_ns=0.062475
   bullace_mrx       figures: period_ns=6.666 setup_slack_ns=0.3898 hold_slack_ns=0.085957
   bullace_mrx       note: not proved here, and so in need of the project's proof or assertion:
                     the multicycle paths, or false paths inside one clock, at constraints/bullace_mrx/func.sdc:35

That false path is the one from the latches, whose proof is the equivalence check above. A second
run of each level with ``--only rtl,placement,routing,antenna`` passed all four checks at both
levels, the rtl check with 482 of 16,752 compare points at the partition and 309 of 27,722 at the
top left to random cycles. Its figures against ``runs/signoff.csv`` are a cell area of 716,160 um2
(+0.1%) and 811,340 um2 (-2.2%), and a wire length of 1.818 m (+1.5%) and 2.840 m (-1.8%), so the
top's cell area now lies outside the 2% that the record check allows, until a run records it again.
Gate-level simulation (``--only gatesim``) passed 24 of 24 runs at each level on the synthesized and
final netlists, from three random starts and from all ones. ``--only drc,lvs`` passed both decks at
both levels, the top taking the partition as checked by its own run. Flat timing of both levels
(``make flat-timing``) met every mode and corner, and the clock tree check passed with the latches
left out of its sinks:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns  mean_arrival
   func   slow       0.2702     0.0000     0.2088     0.0000         2.544
   func   fast       2.2260     0.0000     0.0767     0.0000         1.198
   shift  slow       8.6325     0.0000     0.2088     0.0000         2.545
   shift  fast       9.3271     0.0000     0.0767     0.0000         1.199

   insertion 2.982 ns at u_result_merge.taken_data[82]$_DFF_PP0_/CLK, limit 5.1 ns
   skew 0.642 ns with reconvergence credit, limit 0.8 ns

The ECO stage left no router or antenna violation at either level. The top's global routing ends
over capacity on 17,322 tracks (13,624 in the release run), an item that is already open. The
top's placement ended at -0.39 ns setup (+0.40 ns in the release run), on the core reset's recovery
into the corner turn's partition links, where the stage margins are already open, so CI's step for
the top's placement slack fails on this build. The paths from the latches are false there and take
no part in it, and the clock tree stage ended at +0.44 ns. Every other stage of both levels met
setup.

Not run: the whole sign-off run at either level, and so mutants, power and IR drop among its checks,
the layout checks of ``make checks``, the hand-off, and the pictures, which still show the release
run.