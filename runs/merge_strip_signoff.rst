Sign-off of the merge strip and lockup layouts
==============================================

``make signoff THREADS=4`` ran on a clean checkout of commit ``22713cc`` in 59 minutes 10 seconds.
The commit holds the scan chains ordered by clock branch with lockup latches (run record Scan
lockup latches) and the top's new placement: the result merge's strip cut into a fence for each
partition's queue, cells that global placement leaves on a partition moved off before repair, and
repeaters through the channel between partitions 1 and 2 (run record Top routing). ``make
handoff`` and ``make release`` then ran on the same build.

Verdicts
--------

::

   make signoff, partition:  SIGNOFF PASS detect_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, top:        SIGNOFF OPEN bullace_mrx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   mutants/all (top):        83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The top's mutant survivors are the same five as in the release run. The scan shift simulation,
flat timing and the clock tree check passed. The project's layout checks failed as listed in the
open items: utilization of the partition, layer RC at both levels and stage margins at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, release run
     - Partition, this run
     - Top, release run
     - Top, this run
   * - setup and hold at sign-off (ns)
     - +0.489, +0.084
     - +0.415, +0.062
     - +0.346, +0.096
     - +0.364, +0.098
   * - setup after placement, the tree, global routing, detailed routing and the ECO stage (ns)
     - see the runs table
     - +0.22, +0.09, +0.24, +0.27, +0.18
     - +0.40, +0.05, +0.42, +0.42, +0.19
     - +0.08, +0.10, +0.40, +0.40, +0.24
   * - global-route overflow (tracks)
     - 28
     - 32
     - 13,624
     - 6,711
   * - utilization after placement
     - 90.0%
     - 89.6%
     - region 70.0%
     - region 68.9%
   * - cell area
     - 715,450 um2
     - 716,156 um2
     - 829,720 um2
     - 820,492 um2
   * - lockup latches
     - none
     - 9
     - none
     - 27
   * - power on the sustained workload, typical corner
     - 70.16 mW
     - 70.11 mW
     - 403.2 mW
     - 402.3 mW, of which 280.4 mW in the four partitions
   * - static IR drop, VDD and VSS
     - 0.183% and 0.062%
     - 0.118% and 0.081%
     - 0.120% and 0.193%
     - 0.165% and 0.185%
   * - flat timing of both levels, setup and hold (ns)
     -
     -
     - +0.316, +0.092
     - +0.270, +0.077
   * - clock tree over both levels, insertion and skew (ns)
     -
     -
     - 2.872, 0.607
     - 2.846, 0.530

The project's own checks on this build (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - floorplan
     - utilization 89.6% against 62%
     - pass, region 68.9%
   * - layer RC
     - every layer within 8.4%; long nets 9.5% and 31.3% at the median and 95th percentile
     - Metal3 +11.9% and Metal4 -10.5%; long nets 9.9% and 30.1%
   * - stage margins, loss after placement, the tree and global routing (ns)
     - 0.330, 0.240, 0.129 against 0.20, 0.45, 0.25
     - 2.798, 0.942, 0.636 against 0.20, 0.15, 0.10

Global routing at the top ended with no gcell edge short of tracks (325 in the release run) and
without the router's congestion warning, so CI's overflow check, which follows that warning, passes
at both levels, and the top's row in the open items went. The 6,711 tracks of the table are usage
over the capacity that the layer adjustments leave for pin access (Metal2 0.65, Metal3 0.5, the
rest 0.15), as the partition's 32 are.

The partition's placement loss fell from 0.673 ns, and its layer values now miss no layer. The
top's Metal4 value, 10.5% off, misses for the first time: the new placement moved wire from Metal4
to Metal3 against the fitted values.

Hand-off
--------

The first ``make handoff`` stopped at the top's timing read-back, which found 30 scan data inputs
unconstrained in the functional mode: they lie behind lockup latches, whose paths the functional
constraints make false. The read-back now counts the scan data inputs behind a lockup latch, through
buffers and inverters, as left open by intent, and the second ``make handoff`` passed. The
correction was copied into the checkout before the second read-back, so the manifests name
``22713cc-dirty``, as does the sign-off run's ``--record``, which rewrote ``runs/signoff.csv``.

Release
-------

::

   make release, partition:  SIGNOFF PASS detect_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make release, top:        SIGNOFF FAIL bullace_mrx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Not run
-------

Nothing of ``make signoff``, ``make release`` or ``make handoff`` was left out. The second timer's cross-check of the read-back slacks, made for release 1.0, was not repeated.
