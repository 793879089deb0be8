Partition sign-off
==================

The partition was taken through the clock tree, global and detailed routing, its GDS and its
views of each corner at commit 4de7643, after the area changes, and the sign-off command was
run on it whole (``signoff run signoff/detect_partition.toml -j 4 --record``). It reports 28
checks passed and mutants open, so the partition is not signed off. The command's summary::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 52 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  bench        10 of 10 items passed, 169 s
    PASS  routing      6 of 6 items passed, 237 s
    PASS  macros       7 of 7 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  corners      12 of 12 items passed, 263 s
    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        42 of 42 items passed, 263 s
    PASS  lvs          10 of 10 items passed, 370 s
    PASS  constrained  19 of 19 items passed, 465 s
    PASS  clocks       10 of 10 items passed, 465 s
    PASS  exceptions   3 of 3 items passed, 465 s
    PASS  sdc          20 of 20 items passed, 465 s
    PASS  power        3 of 3 items passed, 570 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  rtl          7 of 7 items passed, 903 s
    PASS  gatesim      14 of 14 items passed, 943 s
    PASS  drc          3 of 3 items passed, 1020 s
    OPEN  mutants      1 of 2 items passed, 1178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF OPEN detect_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Notes that the command printed with these checks: the rule file of the extraction is nominal
only, so the slow and fast corners scale its capacitance by 1.12 and 0.88; the SRAMs are black
boxes to DRC and LVS, and density was not checked; equivalence was proved with scan_en and
test_mode low, and some compare points of the RTL check rest on 20,000 random cycles rather
than a proof (371 of 15,019 at ca8ff17); static IR drop was computed with ideal supplies on the 39 TopMetal1 pin
shapes of each rail.

Runs that led here
------------------

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Outcome
     - Change that followed
   * - clock tree and global route, 83bf73e
     - global route -0.96 ns setup and -0.23 ns hold: the clock-tree stage had repaired the
       ports against an ideal clock edge (1.3 ns of delay cells on result_ready), and the
       global-route stage timed ideal clocks
     - the constraints are read again with the tree built, so port budgets count from its mean
       arrival (59889b1): global route +0.06 ns, hold +0.09 ns
   * - first detailed route and GDS, 59889b1
     - sign-off could not read the DEF: its technology file names the top via rules viagen56 and
       viagen67 where the kit's names them viaTop1Array and viaTop2Array (ODB-0421)
     - the technology set-up renames the two rules, and every stage depends on the technology
       LEF's content
   * - first whole sign-off, the flow of d398618 without its port and hold changes
     - 26 passed; electrical failed (61 ports met logic without a buffer) and slack failed (an
       SRAM address input missed hold by 9 ps at the fast corner)
     - every port gets a buffer at placement, and the clock-tree stage repairs hold at the slow
       and fast corners (d398618); slack 42 of 42 and electrical 19 of 19 since
   * - whole sign-off with record, ca8ff17
     - 28 passed, mutants open (24 of 30 against 26)
     - the partition's area changes (61.7% at placement) and setup repair at global routing
   * - whole sign-off with record, 4de7643
     - 28 passed, mutants open (23 of 30 against 26, two more proved equivalent)
     - survivors listed in the list of open items
   * - make signoff, 7af6490: SRAM clock pins level with the registers, ECO stage, new bench cases
     - 27 passed, mutants open (24 of 30 against 26); the lock check was not applicable in that
       working copy
     - survivors listed in the list of open items

Figures of the last run (runs/signoff.csv, written by the command): setup slack +0.458 ns and
hold slack +0.015 ns over both modes and corners, 469,331 um2 of cells, 25,520 cells after
synthesis, 39.6 mW, 1.59 m of wire. The 14 clock buffers that bring the SRAM clock pins level
with the registers cost 0.29 ns of setup against the run of 4de7643 (+0.746 ns). The floorplan
check reads 59.0% utilization of the rows outside the SRAMs and their halos after placement,
against the 62% limit.

The routed picture of the partition in the README now shows the floorplan of the run record
Partition floorplan.
