Release 1.3
===========

Release 1.3 mends the partition at two and three pipes, where factor words were lost (run record
Pipes per partition, section Factor words at three pipes), restores three eased checks, and
corrects the interface and the specification. The delivered partition has one pipe, and its
logic is unchanged: every new term is a constant at ``PIPES`` = 1. The layouts, the GDS and
revision 0x02 (``ID`` 0x4D525802) are therefore those of release 1.2, and the ECO level
``bullace_mrx_eco1`` is still the released top.

What changed
------------

- RTL at two or three pipes: the admission hold at ``tone_input``, the record rule of the factor
  store and queues of 32 words (specification, Factor word bounds). The pipes runs carry the
  cases ``factorwords`` and ``factorpaced``, which fail on the release 1.2 RTL at three pipes.
- Checks: the placed levels' utilization is judged in a step of its own (``make check-utilization``,
  CI steps ``check-utilization-LEVEL``), so that ``check-LEVEL`` fails on any other floorplan or
  scan miss; the top's real global-route overflow (``overflow-LEVEL``) is judged apart from the
  router's congestion warning (``congestion-LEVEL``); the four-state reset simulation runs on the
  ECO level's patched RTL as well as on the release 1.1 sources, from ``make signoff`` (``make
  reset-x``) and CI; and the CI step ``rate-detect_partition`` holds the partition to a data tone
  every 16 cycles a pipe.
- Documents: the detection rate as built, the factor word bounds, and fourteen corrections and
  additions to the interface and the specification.

The one-pipe logic
------------------

A build of commit ``6807272`` (release 1.2's sources) from an empty build folder gave the routed
partition against which the new RTL was checked:

- synthesis of the partition at commit ``d101a26`` gives a netlist byte for byte equal to that of
  ``6807272``;
- ``make equiv-detect_partition`` with that build's routed netlist
  (``eco/detect_partition.v``) passes against the new RTL (``equivalence detect_partition: PASS in
  19 s``);
- the release build below gives a routed partition DEF byte for byte equal to that build's
  (SHA-256 ``86e4851b...``), and pictures of the routed partition and of the ECO level that are
  byte for byte the committed ones of release 1.2.

How it was built
----------------

``make signoff THREADS=4`` ran on a clean checkout of commit ``20c7310`` with an empty build folder
in 139 minutes, while CI ran beside it. Its ``--record`` wrote figures equal to the committed ones,
so ``runs/signoff.csv`` came out unchanged and the checkout stayed clean. ``make release`` and
``make handoff`` then ran on the same checkout with no file changed.

::

   make signoff, partition:  SIGNOFF PASS detect_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, top:        SIGNOFF OPEN bullace_mrx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   make signoff, ECO level:  SIGNOFF OPEN bullace_mrx_eco1 (not signed off): 29 passed; open: mutants, goals; not applicable: rebuilt, faults, record
   reset-x, release 1.1:     RESET X PASS
   reset-x, patched RTL:     RESET X NOTE: the drop and resynchronisation counters were unknown from cycle 24 to 3007, their take selected by AXI write registers not yet reset
                             RESET X PASS
   make release, partition:  SIGNOFF PASS detect_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make release, top:        SIGNOFF FAIL bullace_mrx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   make release, ECO level:  SIGNOFF FAIL bullace_mrx_eco1 (not signed off): 30 passed; failed: mutants, goals; not applicable: rebuilt, faults

``make release`` took 38 minutes and ``make handoff`` 99 seconds. The manifests of the hand-off name
``20c7310`` on every file, and the ECO level's views read back with slow functional setup
+0.157 ns (into ``BUSY_DROPS``) and fast hold +0.099 ns, as in release 1.2.

The project's own layout checks of ``make signoff`` fail as listed: the utilization and the stage
margins at both levels and the top's layer RC correlation (``checks-LEVEL``).

Figures
-------

Every sign-off figure of the three levels equals release 1.2's: partition setup +0.426 ns and hold
+0.082 ns, power 69.66 mW; top of release 1.1 +0.274 and +0.099 ns; ECO level +0.259 and +0.099
ns, 886,064 um2 of cells, 402.5 mW; flat timing of the ECO level +0.295 and +0.090 ns; clock tree
2.789 ns and 0.488 ns skew (2.770 and 0.470 ns for the base top). The mutant draws moved with the
RTL:

.. list-table::
   :header-rows: 1

   * - Mutants
     - Release 1.2
     - Release 1.3
   * - Partition, all and control
     - 26 of 30, 16 of 20
     - 27 of 30 (2 more proved equivalent, 1 set aside), 16 of 20
   * - Top and ECO level, all and control
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20, the same five survivors

The partition's three survivors of the draw are a bank SRAM's read data without reset, the pipe's
``resetting`` inverted and the detect engine's ``field_active`` inverted; the bar of 85% is met.

Not done
--------

The hold and the record rule are dead at one pipe, so the sign-off bench, its coverage and its
mutants do not reach them; they are exercised by the pipes runs at two and three pipes, which
check the result words and the RTL's assertions, with no assertion on the hold itself. Layout,
mutants and coverage at two and three pipes were not run.
