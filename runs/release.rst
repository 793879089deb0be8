Release run
===========

The release run for 1.0 rebuilt both levels from a clean checkout and ran the sign-off command with
the release bars at each level. ``make signoff THREADS=4 THREADS_LAYOUT=4`` ran on a clean checkout
of commit ``d5c179f``. It rebuilt both levels from the RTL to GDS and ran each level's scan shift
simulation, layout checks, the flat timing and clock tree check at the top, and the sign-off
command with ``--record``. The partition's run said ``SIGNOFF PASS``, and the row of
``signoff/pending`` that held the top's levels check open for it had nothing left to cover. The
checkout was therefore advanced to commit ``f934d82``, which removes only that row, while the top
was still in layout and before its sign-off run started. ``signoff run --release -j 4`` then ran
at each level on the same build, into ``build/release/LEVEL`` (``make release`` runs the same two
commands). The partition's ran while the top was in layout, once the partition's run had recorded
its figures in ``runs/signoff.csv``. The top's was first started beside the top's own sign-off
run, before that run had recorded the top's figures, and so failed its record check as well, on
the wire length of the run before (2.891 m against 2.824 m). It was run again once ``make
signoff`` had ended, and that second run is the one given here. ``make signoff`` took 66 minutes
27 seconds, the partition's release run 18 minutes 14 seconds and the top's 27 minutes 11
seconds. ``make handoff`` then wrote and read back the views of both levels from the same build.

.. code-block:: text

   make signoff, partition:  SIGNOFF PASS detect_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, top:        SIGNOFF OPEN bullace_mrx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   release, partition:       SIGNOFF PASS detect_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, top:             SIGNOFF FAIL bullace_mrx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition is signed off. The top fails its release on the mutant count alone (25 of 30 caught
against 26, control 15 of 20). Release 1.0 is therefore not signed off. The survivors and why no
test reaches them are in the run record Bench closure and in ``signoff/pending``.

.. list-table:: Steps of the run
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - scan shift of the routed netlist
     - pass, 4 chains
     - pass, 20 chains through the four partitions
   * - floorplan check
     - fails, utilization 90.0% against 62%
     - passes, channels of 10, 30 and 10 um
   * - TopMetal2 spacing
     - passes
     - passes
   * - layer RC correlation
     - fails, nets over 200 um 31.5% at the 95th percentile
     - fails, Metal3 +11.7%, nets over 200 um 29.4% at the 95th percentile
   * - stage margins
     - fails at placement (0.673 ns lost against 0.20 ns)
     - fails at every stage
   * - flat timing of both levels
     -
     - passes in both modes at the slow and fast corners
   * - clock tree check over both levels
     -
     - passes, insertion 2.872 ns, skew 0.607 ns
   * - sign-off, ``make signoff``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF OPEN``, 29 checks, mutants 25 of 30
   * - sign-off, ``--release``
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF FAIL``, 30 checks pass, mutants 25 of 30

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, every mode and corner
     - +0.489 ns
     - +0.346 ns
   * - hold slack, every mode and corner
     - +0.084 ns
     - +0.096 ns
   * - cells after synthesis
     - 40,407
     - 31,054
   * - cell area
     - 715,450 um2
     - 829,720 um2
   * - die area
     - 1,187,550 um2
     - 6,998,400 um2
   * - power on the sustained workload, typical corner
     - 70.16 mW on the real-time run
     - 403.2 mW, of which 280.6 mW in the four partitions
   * - static IR drop, VDD and VSS
     - 0.183% and 0.062%
     - 0.120% and 0.193%
   * - clock port skew, worst over corners and modes
     - 0.025 ns
     - 0.183 ns
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 25 of 30, 15 of 20

Every other check passed at both levels in both runs, among them gate-level simulation from
every start state, equivalence, crossings, DRC, LVS, antennas, the power grid and electrical
limits. The top's levels check passed on the partition's run. The open items, with their
figures, are in ``signoff/pending``.

Flat timing
-----------

Both routed netlists with their extracted parasitics, each partition instance read with the
partition's own netlist and SPEF (``make flat-timing``):

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns  mean_arrival
   func   slow       0.3156     0.0000     0.2206     0.0000         2.480
   func   fast       2.2312     0.0000     0.0921     0.0000         1.154
   shift  slow       8.7325     0.0000     0.2205     0.0000         2.481
   shift  fast       9.3392     0.0000     0.0918     0.0000         1.154

The shift-mode hold miss at the ``axi_aclk`` output of earlier runs is met, since the AXI
registers' test-mode clock now arrives 0.35 ns after the divided clock (run record Layer RC
correlation).

Correlation and margins
-----------------------

From ``make correlation`` on the build of the run:

.. code-block:: text

   Per-layer values before routing against the routed extraction (ohm and fF per um, nominal corner)

   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======
   level             layer      share  R before  R extracted  R error  C before  C extracted  C error  verdict
   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======
   detect_partition  Metal2     22.4%  0.4398    0.4403       +0.1%    0.1715    0.1761       +2.7%    pass
   detect_partition  Metal3     36.6%  0.4396    0.4397       +0.0%    0.1669    0.1686       +1.0%    pass
   detect_partition  Metal4     16.9%  0.4396    0.4394       -0.0%    0.1396    0.1327       -4.9%    pass
   detect_partition  Metal5     24.1%  0.4399    0.4398       -0.0%    0.1639    0.1616       -1.4%    pass
   bullace_mrx       Metal2     25.2%  0.4388    0.4390       +0.1%    0.1898    0.1868       -1.6%    pass
   bullace_mrx       Metal3     20.6%  0.4404    0.4406       +0.1%    0.1485    0.1658       +11.7%   MISS
   bullace_mrx       Metal4     32.1%  0.4400    0.4399       -0.0%    0.1746    0.1747       +0.0%    pass
   bullace_mrx       Metal5     18.6%  0.4395    0.4396       +0.0%    0.1120    0.1102       -1.6%    pass
   bullace_mrx       TopMetal1  3.4%   0.0112    0.0112       -0.2%    0.2064    0.2085       +1.0%    pass
   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======

   Capacitance of nets over 200 um, global routes against extraction (bound in brackets)

   ================  ====  ==========  ===============  =====  =======
   level             nets  median      95th percentile  mean   verdict
   ================  ====  ==========  ===============  =====  =======
   detect_partition  1077  9.2% (10%)  31.5% (25%)      +1.8%  MISS
   bullace_mrx       3625  9.4% (10%)  29.4% (25%)      +3.1%  MISS
   ================  ====  ==========  ===============  =====  =======

   Stage margins against the slack lost by 99% of the worst 1,000 endpoints (ns)

   ================  ======  ======  =====  =======
   level             stage   margin  loss   verdict
   ================  ======  ======  =====  =======
   detect_partition  place   0.20    0.673  MISS
   detect_partition  cts     0.45    0.145  pass
   detect_partition  groute  0.25    0.173  pass
   bullace_mrx       place   0.20    2.137  MISS
   bullace_mrx       cts     0.15    0.725  MISS
   bullace_mrx       groute  0.10    0.480  MISS
   ================  ======  ======  =====  =======

Not run here: an antenna check stricter than the kit's deck that sign-off runs.
