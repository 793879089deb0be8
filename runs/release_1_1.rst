Release 1.1
===========

Release 1.1 carries the core reset to every region through a reset pipeline of register stages
(run record RTL freeze, section Reset pipeline), places those stages along their ways, buffers the
partitions' link and scan nets by design and gives placement the designed clock arrivals of the
branches (run record Stage margins by design), and gives the partition's nets over 200 um a
wide-spacing rule (run record Layer RC correlation, section Rules for long nets). Its margin check
writes a table of every reference endpoint and ranks them by class (run record Stage margin
ranking), and the stages before routing list their worst 20,000 endpoints, so that the check reads
each routed endpoint's own stage slack.

How it was built
----------------

``make signoff THREADS=4`` ran on a clean checkout of commit ``3e3d744`` with an empty build folder
in 62 minutes 57 seconds. Its ``--record`` rewrote ``runs/signoff.csv`` and nothing else, and that file was
committed unchanged on the same checkout as commit ``53f2dba``. ``make release`` and ``make
handoff`` then ran on that clean checkout and build, so the hand-off manifests name
``53f2dba``, whose files differ from ``3e3d744`` only in the recorded figures, which no stage
of the flow reads.

Verdicts
--------

::

   make signoff, partition:  SIGNOFF PASS detect_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, top:        SIGNOFF OPEN bullace_mrx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   mutants/all (top):        83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   make release, partition:  SIGNOFF PASS detect_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make release, top:        SIGNOFF FAIL bullace_mrx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's mutant survivors are the same five as before. The scan shift simulation of both levels,
flat timing and the clock tree check passed. The project's layout checks failed as listed below:
the utilization of both levels, the stage margins of both levels and the top's layer RC.

Figures
-------

The columns give the sign-off run of the merge strip and lockup layouts (commit ``22713cc``) and
this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``22713cc``
     - Partition, release 1.1
     - Top, ``22713cc``
     - Top, release 1.1
   * - setup and hold at sign-off (ns)
     - +0.415, +0.062
     - +0.426, +0.037
     - +0.364, +0.098
     - +0.435, +0.082
   * - setup after placement, the tree, global routing, detailed routing and the ECO stage (ns)
     - +0.22, +0.09, +0.24, +0.27, +0.18
     - +0.26, +0.12, +0.27, +0.29, +0.19
     - +0.08, +0.10, +0.40, +0.40, +0.24
     - +0.19, +0.41, +0.37, +0.41, +0.42
   * - global routing
     - 32 tracks over
     - 62 tracks over, no warning
     - 6,711 tracks over, no warning
     - 1,992 tracks over 115%, 306 gcell edges short, warning
   * - utilization after placement
     - 89.6%
     - 89.3%
     - region 68.9%
     - region 72.8%
   * - cell area at sign-off
     - 716,156 um2
     - 712,602 um2
     - 820,492 um2
     - 864,712 um2
   * - lockup latches
     - 9
     - 9
     - 27
     - 25
   * - power, typical corner
     - 70.11 mW
     - 69.64 mW
     - 402.3 mW
     - 401.4 mW
   * - static IR drop, VDD and VSS
     - 0.118%, 0.081%
     - 0.105%, 0.044%
     - 0.165%, 0.185%
     - 0.145%, 0.460%
   * - port skew, slow corner
     - 
     - 0.074 ns
     - 0.120 ns
     - 0.278 ns
   * - clock tree over both levels, insertion and skew
     - 
     - 
     - 2.846 ns, 0.530 ns
     - 2.920 ns, 0.667 ns
   * - flat timing, setup and hold
     - 
     - 
     - +0.270 ns, +0.077 ns
     - +0.295 ns, +0.051 ns

Latency (36 cycles), tone rate (15 cycles) and symbol rate (575 cycles) are unchanged.

Six figures are worse than before, each within its limit. The partition's hold slack fell from
+0.062 to +0.037 ns with the spacing rule's routes. At the top the clock tree's insertion and skew
grew with the reset pipelines' registers on the core branch (the latest sink is now a result
merge register at 2.920 ns), the port skew grew on the result port's registers in the merge, flat
hold fell to +0.051 ns, and the VSS drop of 0.460% lies at the padding cells of the AXI registers'
test-mode clock, which the structure pads 0.05 ns further than before. The top's region
utilization rose with the 651 buffers on the links' shared data nets and the repeaters on the
partitions' pin nets, and global routing ends with the router's congestion warning again, where the
result merge's strip meets the east edge of partition 1.

Correlation and margins
-----------------------

``make correlation`` on the build:

::


   Per-layer values before routing against the routed extraction (ohm and fF per um, nominal corner)

   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======
   level             layer      share  R before  R extracted  R error  C before  C extracted  C error  verdict
   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======
   detect_partition  Metal2     22.8%  0.4391    0.4404       +0.3%    0.1820    0.1724       -5.3%    pass
   detect_partition  Metal3     35.4%  0.4399    0.4407       +0.2%    0.1631    0.1627       -0.2%    pass
   detect_partition  Metal4     18.9%  0.4399    0.4403       +0.1%    0.1244    0.1179       -5.2%    pass
   detect_partition  Metal5     22.9%  0.4399    0.4401       +0.1%    0.1053    0.1049       -0.4%    pass
   bullace_mrx       Metal2     23.9%  0.4388    0.4390       +0.1%    0.1898    0.1944       +2.4%    pass
   bullace_mrx       Metal3     21.0%  0.4404    0.4404       +0.0%    0.1485    0.1571       +5.8%    pass
   bullace_mrx       Metal4     30.9%  0.4400    0.4400       +0.0%    0.1746    0.1571       -10.1%   MISS
   bullace_mrx       Metal5     20.9%  0.4395    0.4396       +0.0%    0.1120    0.1085       -3.2%    pass
   bullace_mrx       TopMetal1  3.3%   0.0112    0.0113       +0.8%    0.2064    0.2019       -2.2%    pass
   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======

   Capacitance of nets over 200 um, global routes against extraction (bound in brackets)

   ================  ====  ===========  ===============  =====  =======
   level             nets  median       95th percentile  mean   verdict
   ================  ====  ===========  ===============  =====  =======
   detect_partition  964   5.1% (10%)   14.1% (25%)      +0.0%  pass
   bullace_mrx       3524  10.1% (10%)  31.7% (25%)      +4.9%  MISS
   ================  ====  ===========  ===============  =====  =======

   Stage margins against the slack lost by 99% of the worst 1,000 endpoints (ns)

   ================  ======  ======  =====  =======
   level             stage   margin  loss   verdict
   ================  ======  ======  =====  =======
   detect_partition  place   0.20    0.322  MISS
   detect_partition  cts     0.45    0.268  pass
   detect_partition  groute  0.25    0.086  pass
   bullace_mrx       place   0.20    1.760  MISS
   bullace_mrx       cts     0.15    0.753  MISS
   bullace_mrx       groute  0.10    0.323  MISS
   ================  ======  ======  =====  =======


The margin check's tables ranked by class (``make margin-ranking``), for the top:

   ==============  =======================  =========  ====  ======  =======  ========
   Stage           Class                    Endpoints  Over  Median  Largest  Dominant
   ==============  =======================  =========  ====  ======  =======  ========
   placement       reset release            7          7     0.514   0.516    data
                   scan in functional mode  3          2     0.449   0.728    clock
                   partition links          349        183   0.231   2.184    data
                   port budgets             98         74    0.507   1.190    clock
                   clock branch offsets     216        34    0.067   0.956    clock
                   data                     327        27    -0.105  1.573    data
   clock tree      reset release            7          7     0.494   0.494    data
                   scan in functional mode  3          3     0.903   1.093    data
                   partition links          349        118   0.055   0.932    data
                   port budgets             98         57    0.179   0.741    rest
                   clock branch offsets     133        0     0.013   0.095    clock
                   data                     410        13    -0.017  0.564    data
   global routing  reset release            7          7     0.165   0.167    data
                   scan in functional mode  3          3     1.086   1.116    data
                   partition links          349        101   0.024   0.534    data
                   port budgets             96         95    0.252   0.798    data
                   clock branch offsets     106        0     0.005   0.079    clock
                   data                     439        15    -0.004  0.327    data
   ==============  =======================  =========  ====  ======  =======  ========

In the sign-off run at ``22713cc`` 37 reset endpoints lost a median of 2.37 ns after placement;
here seven remain, losing 0.51 ns. The partition's placement loss lies on 38 data endpoints of
the factor engine's first column unit and on 8 ``result_ready`` paths into the output stage.

Cases of the release review
---------------------------

The four failure cases of the review of the work order (design review rows R39 to R42) are
handled as follows on this build. The links carry only repeaters, so their cycle timing is
unchanged, and the top bench's workload run gives 575 cycles a symbol with ``BUSY_DROPS`` at 0 and
every result word in its cycle (R39). The core reset keeps its sampled assertion through the
pipelines, and the bench's reset sweeps over AXI and result transfers, the four-state reset check
and the sign-off command's gate-level simulation from every start state pass (R40). The stages are
placed along their ways, and the sign-off command's crossing check passes with the reset's
crossing as declared (R41). The endpoints were ranked by class at every stage of both levels, as
above (R42).

Not met
-------

- Top mutants, 25 of 30 against 26, as before (run record Bench closure).
- Utilization: the partition 89.3% and the top's region 72.8% against 62%.
- Stage margins: the partition's placement loses 0.322 ns against 0.20 ns, and the top loses
  1.760, 0.753 and 0.323 ns against 0.20, 0.15 and 0.10 ns. The attempts of this release and what
  each gave are in the run record Stage margins by design; margins of the measured loss moved the
  loss with them at both levels.
- Layer RC at the top: Metal4 -10.1%, and nets over 200 um 10.1% at the median and 31.7% at the
  95th percentile. The partition's rule, a refit of the top's values and the rule on the nets over
  1 mm alone all failed at the top (run record Layer RC correlation).
- The top's global routing ends with the router's congestion warning.
- The placement latencies were read off the layout of commit ``22713cc`` and not read again after
  the reset pipelines changed the tree.
- The second timer's cross-check of the hand-off read-back slacks, made for release 1.0, was not
  repeated.
