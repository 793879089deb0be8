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

The release build holds the channel's repeaters and the clock trunk to the result merge on the
channel's rows, spreads the clock branches' padding, counts the merge's branch 0.07 ns later, reads
placement's clock arrivals again off a layout with the trunk in place, repairs only failing paths
at the top's tree and global routing, and keeps more hold margin at the ECO stage of both levels
(run record Stage margins by design, section Held channel cells and repairs on failing paths). A
first build without these, at commit ``3e3d744``, is summarized below under First build.

How it was built
----------------

``make signoff THREADS=4`` ran on a clean checkout of commit ``a2a4ee0`` with an empty build folder
in 65 minutes, and its ``--record`` rewrote ``runs/signoff.csv``, which was committed unchanged as
commit ``a47d079``. Commit ``3e20e0e`` adds the run records and open items of that work and changes
no input of the flow. On a clean checkout of ``3e20e0e`` with an empty build folder, ``make signoff
THREADS=4``, ``make release`` and ``make handoff`` then ran one after the other, and the checkout had
no changed file after each of them, since the record that ``make signoff`` wrote equals the
committed one; the hand-off manifests name ``3e20e0e`` on every file. ``make signoff`` took 68
minutes, ``make release`` 27 and ``make handoff`` 40 seconds. The figures below are those of that
build; the build at ``a2a4ee0`` gave the same ones, with the same routed layouts, netlists and
sign-off figures, all but the simulators' run times.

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

The columns give the sign-off run of the merge strip and lockup layouts (commit ``22713cc``), the
first release 1.1 build (commit ``3e3d744``) and the release build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``22713cc``, first build, release
     - Top, ``22713cc``, first build, release
   * - setup and hold at sign-off (ns)
     - +0.415/+0.062, +0.426/+0.037, +0.426/+0.082
     - +0.364/+0.098, +0.435/+0.082, +0.274/+0.099
   * - setup after placement, the tree, global routing, detailed routing and the ECO stage (ns), release build
     - +0.26, +0.12, +0.27, +0.29, +0.19
     - +0.02, +0.21, +0.17, +0.33, +0.17
   * - global routing
     - 32 tracks over; 62 tracks over, no warning; 62 tracks over, no warning
     - 6,711 tracks over, no warning; 1,992 tracks over 115% and 306 gcell edges short, warning; 1,528 tracks over 115% and 148 gcell edges short, warning
   * - utilization after placement
     - 89.6%, 89.3%, 89.3%
     - region 68.9%, 72.8%, 72.7%
   * - cell area at sign-off (um2)
     - 716,156, 712,602, 712,958
     - 820,492, 864,712, 877,553
   * - lockup latches
     - 9, 9, 9
     - 27, 25, 25
   * - power, typical corner (mW)
     - 70.11, 69.64, 69.66
     - 402.3, 401.4, 402.4
   * - static IR drop, VDD and VSS
     - 0.118%/0.081%, 0.105%/0.044%, 0.106%/0.044%
     - 0.165%/0.185%, 0.145%/0.460%, 0.116%/0.143%
   * - port skew, slow corner (ns)
     - not recorded, 0.074, 0.077
     - 0.120, 0.278, 0.081
   * - clock tree over both levels, insertion and skew (ns)
     -
     - 2.846/0.530, 2.920/0.667, 2.770/0.470
   * - flat timing, setup and hold (ns)
     -
     - +0.270/+0.077, +0.295/+0.051, +0.295/+0.090

Latency (36 cycles), tone rate (15 cycles) and symbol rate (575 cycles) are unchanged.

Against the run at ``22713cc``, the clock tree's insertion and skew, the port skew, both levels'
hold, flat timing, the top's IR drop and the partition's setup are as good or better. Worse are the
top's setup at sign-off (+0.274 against +0.364 ns), the top's cell area and region utilization
(877,553 um2 and 72.7%, with the repeaters on the links and the partitions' pins), and global
routing, which ends with the router's congestion warning in the result merge's middle fence. The
top's setup is set by the AXI reset's path from its port to its synchronizer (a maximum delay of
3.333 ns): the clock structure moves the synchronizer north after placement, its last buffer then
drives 0.35 pF, and the repairs on failing paths no longer touch it; a setup margin of 0.40 ns at
the ECO stage took it to +0.359 ns but raised the stage losses (run record Stage margins by design,
run 17). The partition's port skew was not recorded at ``22713cc``.

Correlation and margins
-----------------------

``make correlation`` on the build at ``a2a4ee0``:

::

   Per-layer values before routing against the routed extraction (ohm and fF per um, nominal corner)

   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======
   level             layer      share  R before  R extracted  R error  C before  C extracted  C error  verdict
   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======
   detect_partition  Metal2     22.8%  0.4391    0.4404       +0.3%    0.1820    0.1724       -5.3%    pass
   detect_partition  Metal3     35.4%  0.4399    0.4407       +0.2%    0.1631    0.1627       -0.2%    pass
   detect_partition  Metal4     18.9%  0.4399    0.4403       +0.1%    0.1244    0.1179       -5.2%    pass
   detect_partition  Metal5     22.9%  0.4399    0.4401       +0.1%    0.1053    0.1049       -0.4%    pass
   bullace_mrx       Metal2     23.3%  0.4388    0.4389       +0.0%    0.1898    0.1910       +0.6%    pass
   bullace_mrx       Metal3     22.0%  0.4404    0.4409       +0.1%    0.1485    0.1666       +12.2%   MISS
   bullace_mrx       Metal4     29.7%  0.4400    0.4400       +0.0%    0.1746    0.1565       -10.4%   MISS
   bullace_mrx       Metal5     21.8%  0.4395    0.4395       -0.0%    0.1120    0.1191       +6.3%    pass
   bullace_mrx       TopMetal1  3.3%   0.0112    0.0113       +0.5%    0.2064    0.1928       -6.6%    pass
   ================  =========  =====  ========  ===========  =======  ========  ===========  =======  =======

   Capacitance of nets over 200 um, global routes against extraction (bound in brackets)

   ================  ====  ==========  ===============  =====  =======
   level             nets  median      95th percentile  mean   verdict
   ================  ====  ==========  ===============  =====  =======
   detect_partition  964   5.1% (10%)  14.1% (25%)      +0.0%  pass
   bullace_mrx       3809  9.8% (10%)  30.6% (25%)      +3.9%  MISS
   ================  ====  ==========  ===============  =====  =======

   Stage margins against the slack lost by 99% of the worst 1,000 endpoints (ns)

   ================  ======  ======  =====  =======
   level             stage   margin  loss   verdict
   ================  ======  ======  =====  =======
   detect_partition  place   0.20    0.325  MISS
   detect_partition  cts     0.45    0.270  pass
   detect_partition  groute  0.25    0.119  pass
   bullace_mrx       place   0.20    0.898  MISS
   bullace_mrx       cts     0.15    0.645  MISS
   bullace_mrx       groute  0.10    0.546  MISS
   ================  ======  ======  =====  =======

The margin check's tables ranked by class (``make margin-ranking``) on the same build, for the top
and the partition's placement:

::

   bullace_mrx place: 1000 endpoints, setup margin 0.20 ns, 99th percentile loss 0.898 ns, 0.902 ns between the paths as timed here
     class                    count  over  median largest   clock    data   check    rest  dominant
     reset release               11     3  -0.290   4.356  -0.422   1.919   0.805  -0.007  data
     scan in functional mode      3     2   0.322   0.342   0.242   0.105   0.000  -0.015  clock
     partition links            316    90   0.150   0.761   0.085   0.084   0.002  -0.000  clock
     port budgets                76    76   0.485   0.817   0.265   0.225   0.010   0.001  clock
     clock branch offsets       395    40   0.046   1.037   0.114  -0.007   0.001  -0.003  clock
     data                       199    71   0.085   3.064  -0.005   0.348  -0.000  -0.004  data

   bullace_mrx cts: 1000 endpoints, setup margin 0.15 ns, 99th percentile loss 0.645 ns, 0.675 ns between the paths as timed here
     class                    count  over  median largest   clock    data   check    rest  dominant
     reset release               11    10   0.832   1.483  -0.050   0.945  -0.008  -0.020  data
     scan in functional mode      3     0   0.016   0.111   0.143   0.142   0.000  -0.222  clock
     partition links            316    46   0.040   0.555   0.000   0.101   0.003   0.001  data
     port budgets                80    24   0.100   0.378  -0.325   0.436   0.001   0.048  data
     clock branch offsets       187     1   0.015   0.150   0.026   0.001   0.000   0.001  clock
     data                       403    48  -0.005   0.721  -0.001   0.116   0.000   0.013  data

   bullace_mrx groute: 1000 endpoints, setup margin 0.10 ns, 99th percentile loss 0.546 ns, 0.549 ns between the paths as timed here
     class                    count  over  median largest   clock    data   check    rest  dominant
     reset release               11    11   0.823   1.450  -0.014   0.931  -0.082   0.002  data
     scan in functional mode      3     2   0.280   0.537   0.109   0.308   0.000  -0.008  data
     partition links            316    27  -0.009   0.218  -0.004   0.064   0.003   0.001  data
     port budgets                79    19   0.003   0.298  -0.322   0.425   0.001   0.004  data
     clock branch offsets        94     0   0.010   0.039   0.014  -0.001  -0.000  -0.000  clock
     data                       497    48  -0.010   0.546   0.001   0.105  -0.000   0.001  data

   detect_partition place: 1000 endpoints, setup margin 0.20 ns, 99th percentile loss 0.325 ns, 0.323 ns between the paths as timed here
     class                    count  over  median largest   clock    data   check    rest  dominant
     scan in functional mode      1     0  -0.123  -0.123   0.164  -0.318   0.000   0.030  clock
     partition links             15     8   0.233   0.269   0.217  -0.020   0.003  -0.007  clock
     clock branch offsets       431     0   0.051   0.194   0.058  -0.005   0.002  -0.001  clock
     data                       553    56  -0.009   0.658   0.042   0.112   0.002   0.004  data

The top's largest losses after placement are the port budgets, whose input delay takes the mean
clock arrival with the late derate while the capturing registers take the early one, the links'
shared data nets and FFT data paths. After the tree and global routing the reset release class
leads: 11 endpoints, the AXI reset's synchronizer from its port and the reset pins of FFT
twiddle registers and a corner turn register, lose a median of 0.8 ns of data delay to routing. The partition's placement loss lies on the factor engine's data paths
and on the ``result_ready`` paths into the output stage.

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

First build
-----------

The first release 1.1 build (``make signoff`` on a clean checkout of commit ``3e3d744``, its record
committed as ``53f2dba``, then ``make release`` and ``make handoff`` there) gave the partition
``SIGNOFF PASS`` (29 and 30 checks) and the top ``SIGNOFF OPEN`` on its mutants alone, with the
figures of the middle column above. Its channel repeaters and the merge's clock trunk stood at the
channel's east end, which set the merge's registers 0.23 ns later than planned and the test-mode
clock's padding at the largest VSS drop, and its stage losses were 0.322, 0.268 and 0.086 ns in the
partition and 1.760, 0.753 and 0.323 ns at the top.

Not met
-------

- Top mutants, 25 of 30 against 26, as before (run record Bench closure).
- Utilization: the partition 89.3% and the top's region 72.7% against 62%.
- Stage margins: the partition's placement loses 0.325 ns against 0.20 ns, and the top loses
  0.898, 0.645 and 0.546 ns against 0.20, 0.15 and 0.10 ns. The attempts and what each gave are in
  the run record Stage margins by design; the partition's third, holding the placed cells through
  the tree, reached 0.205 ns at a cost in setup, skew and IR drop and is not kept.
- Layer RC at the top: Metal3 +12.2% and Metal4 -10.4%, and nets over 200 um 30.6% at the 95th
  percentile (9.8% at the median, within its bound). The partition's rule, a refit of the top's
  values and the rule on the nets over 1 mm alone all failed at the top (run record Layer RC
  correlation).
- The top's global routing ends with the router's congestion warning, in the result merge's middle
  fence; detailed routing ends clean.
- The top's sign-off setup, +0.274 ns, is below the +0.364 ns of the run at ``22713cc``.
- The second timer's cross-check of the hand-off read-back slacks, made for release 1.0, was not
  repeated.
