Whole sign-off run
==================

``make signoff THREADS=4 THREADS_LAYOUT=4`` ran on a clean checkout of commit ``031c35f``, which
rebuilt both levels from the RTL to GDS and ran each level's scan shift simulation, layout checks,
the flat timing and clock tree check at the top, and the sign-off command with ``--record``. It
took 64 minutes 54 seconds. The partition ran first, so the top's DRC and LVS took the
partition's GDS as checked by that run.

.. code-block:: text

   SIGNOFF OPEN detect_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bullace_mrx (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - scan shift of the routed netlist
     - pass, 4 chains
     - pass, 20 chains
   * - layout checks
     - floorplan fails (utilization 90.5%), TopMetal2 passes, RC and margins fail
     - floorplan and TopMetal2 pass, RC and margins fail
   * - flat timing
     -
     - fails: shift mode, fast corner, hold -0.064 ns at ``axi_aclk``
   * - clock tree check
     -
     - passes: insertion 2.969 ns, skew 0.698 ns
   * - sign-off
     - ``SIGNOFF OPEN``, mutants 25 of 30
     - ``SIGNOFF OPEN``, mutants 25 of 30, levels

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, every mode and corner
     - +0.337 ns
     - +0.402 ns
   * - hold slack, every mode and corner
     - +0.052 ns
     - +0.062 ns
   * - cells after synthesis
     - 40,643
     - 30,598
   * - cell area
     - 716,008 um2
     - 833,202 um2
   * - die area
     - 1,187,550 um2
     - 6,998,400 um2
   * - power on the sustained workload, typical corner
     - 69.7 mW
     - 402.6 mW, of which 293.8 mW in the four partitions
   * - static IR drop
     - 0.083%
     - 0.213%

Every other check passed at both levels, among them gate-level simulation from every start
state, equivalence, crossings, DRC, LVS, antennas, the power grid, electrical limits and port
skew. The open items, with their figures, are in ``signoff/pending``.

Commits after ``031c35f`` change the partition's RTL for two and three pipes. On the build of
commit ``bf9097f``, ``signoff run --only`` passed the partition's design, bench, coverage,
gate-level, slack, electrical and clock checks, with mutants at 25 of 30, and the top's design,
bench, coverage, slack, electrical and clock checks. DRC, LVS and the top's mutants were not run
again on that build.
