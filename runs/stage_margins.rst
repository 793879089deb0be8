Stage margins by design
=======================

The stage margins are met when every setup margin covers the slack that 99% of the worst 1,000
endpoints lose from that stage to the routed extraction. On the layout of commit ``22713cc`` the top
lost 2.798 ns after placement, 0.942 ns after the clock tree and 0.636 ns after global routing,
against margins of 0.20, 0.15 and 0.10 ns. Four classes of endpoint took most of it: the core
reset's recovery, the FFT gate enables, the corner turn's partition links and the partitions' scan
outputs. The core reset is being rebuilt in the RTL as register stages, and this record covers the
other three. Losses are those of ``make check-margins-bullace_mrx`` on each run's own ECO stage.

Causes
------

The FFT gates stand at the heads of their branches, between 1.34 and 2.00 ns on the routed layout,
while the top's registers see the clock at about 2.78 ns. With ideal clocks, placement timed each
gate enable as if the gate were clocked with the registers, and the enables lost up to 3.2 ns::

    3.162   4.137   0.975  u_fft.stage5.delay_line.gate.gate/GATE
    3.031   4.136   1.105  u_fft.stage3.delay_line.gate.gate/GATE

The links' tone and configuration outputs and ``tone_ready`` run 0.3 to 0.8 mm between the corner
turn and a partition's west pins, and the partitions' scan pins run up to 2 mm to the south edge.
The repairs after the tree drove them on chains of ``sg13g2_buf_1``, and the scan outputs are timed
in the functional mode too::

     1    0.07    0.10    3.47    4.54 ^ u_partition3/scan_out[1] (detect_partition)
     1    0.18    1.16    0.95    5.72 ^ max_length77667/X (sg13g2_buf_1)

The links' registers also take their data from nets that the corner turn's split shares among the
four links, about 1.1 mm from the first link to the last, which repair buffered with
``sg13g2_buf_1`` (slew 1.28 ns on ``head_data[33]`` of link 3).

Fixes
-----

Placement now takes the designed clock arrival of each FFT gate's clock pin, and of the partitions'
clock pins, as an ideal latency against the top's registers (``placement_clock_arrivals``). Only
the offsets matter, because a latency common to every pin cancels. The first run set the
partitions' pins to their own arrival (1.08 ns), which put the partitions' registers 1.6 ns early,
since the timer takes the view's own tree off a latency set on a block's clock pin. The partitions
now get the middle arrival at their registers (2.73 ns). The registers of the FFT, the result merge
and the rest of the top reach their middle arrivals within 0.1 ns of each other on that layout (2.71
to 2.80 ns), so they get no latency of their own. The stages after the tree time the propagated
clock, and the latencies are never read there.

Every net on a partition's ``tone_*``, ``cfg_*``, ``scan_in*`` and ``scan_out*`` pins that is longer
than 400 um gets ``sg13g2_buf_4`` repeaters evenly along its line after the first global placement,
so that the incremental pass and the placement repair time them. They are kept from later sizing,
as the channel repeaters are. In run 2 the incremental pass bunched three repeaters of the
``scan_out[12]`` chain within 100 um and left 1.3 mm of wire on the fourth, so from run 3 on the
repeaters stay FIRM through that pass.

The partition pin of ``tone_ready`` has one load, the link's ``ready_in`` register, and the fan-out
lies behind that register, in a tree of synthesis about 0.4 mm across that drives the link's head
and tail enables. The buffers and inverters of that tree, up to six cells from the register, are held at
``sg13g2_buf_4`` and ``sg13g2_inv_4`` and kept from later sizing. The links keep their cycle timing,
since no register is added.

Each data net that the four links share (167 nets) also gets one ``sg13g2_buf_4`` for each link at
the middle of that link's loads, 651 buffers in all, kept from later sizing. The trunk before them is
still repaired with ``sg13g2_buf_1`` after the tree (slew 1.14 ns on ``head_data[18]`` of link 2).
Runs 4 and 5 left these buffers out. They lost less after global routing and overflowed less, but
placement ended at -0.05 ns on the core reset's recovery, and global routing left two gcell edges
short of tracks in the result merge strip with the router's congestion warning, either of which
fails the flow's own checks. Run 6 put the buffers back, and the scripts hold them.

Results
-------

Each run went from synthesis through the ECO stage at commit ``22713cc``'s partition views, and its
losses are against its own routed table. Run 1 set the partitions' latency at their pins and was
stopped after global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Loss after placement, the tree and global routing (ns)
     - Setup after placement and the ECO stage (ns)
     - Hold (ns)
     - Overflow (tracks)
   * - ``22713cc``
     - 2.798, 0.942, 0.636
     - +0.08, +0.24
     - +0.10
     - 6,711
   * - 2, latencies and partition repeaters (``525f497``)
     - 2.222, 0.855, 0.675
     - +0.45, +0.18
     - +0.08
     - 5,815
   * - 3, with buffers per link on the shared nets, the ready fan-out held, repeaters FIRM (``62a741b``)
     - 1.629, 0.942, 0.783
     - +0.31, +0.17
     - +0.08
     - 7,476
   * - 4 and 5, without the buffers per link (run 5 at ``92586a3``)
     - 2.562, 1.035, 0.452
     - -0.05, +0.25
     - +0.07
     - 6,568, 2 gcell edges short
   * - 6, run 3's scripts again (``5064d40``)
     - 1.629, 0.942, 0.783
     - +0.31, +0.17
     - +0.08
     - 7,476

Every run routed without a router violation. The scan outputs left the worst endpoints, and the FFT
gate enables no longer lead the losses after placement (at most 1.56 and 1.66 ns in runs 3 and 4,
against 3.16 ns). Without the core reset's recovery endpoints (``RESET_B``), the losses of run 3
were 1.629, 0.781 and 0.596 ns. In run 4, 784 of the worst 1,000 routed endpoints were reset
recovery, against 201 in run 3, and the links had one endpoint among them, against 208. The core
reset therefore decides the 99th percentile, and it moves from run to run with the placement of its
tree. Among the largest losses after the tree and global routing that are not the reset's are paths
that the ECO stage's hold repair lengthens, such as ``result_ready`` to
``u_result_merge.skid_valid`` (a ``sg13g2_dlygate4sd3_1`` of 0.86 ns in run 2) and the AXI clock
divider's next state behind its data buffer.

Run 5 repeated run 4 from the committed scripts and gave the same figures to the last digit, so a
run of these scripts is repeatable. Its layer check had Metal4 capacitance 11.6% under the
extraction, against 10%, the other layers within 4.7%, and nets over 200 um 9.8% off at the median
and 29.9% at the 95th percentile, against 10% and 25%.

Run 6 repeated run 3 from the committed scripts, with the same figures. The sign-off command's slack
and electrical checks passed on it (``signoff run --only slack,electrical``, setup +0.215 ns, hold
+0.099 ns), with the partitions timed by their views. It built 176 repeaters on
108 partition nets and 651 link buffers on 167 shared nets, held 248 buffers and inverters of the
four ready fan-outs (run 3 printed 331, counting cells reached twice), and kept the 64 channel
repeaters on 16 nets. Its layer check had every layer within 8.6% of the extraction (Metal3 +2.2%,
Metal4 -8.6%), and nets over 200 um were 10.1% off at the median and 30.1% at the 95th percentile,
against 10% and 25%.

Run 7 also held the drivers of the shared nets at ``sg13g2_inv_4`` and ``sg13g2_buf_4`` (82 cells)
to keep the trunks off ``sg13g2_buf_1``. Placement then ended at -2.06 ns on the recovery of the
result merge's reset synchronizer, where run 6 had +0.31 ns. The run was stopped after placement,
the cause was not traced, and the change was not kept.

Reset lines
-----------

With the reset pipeline in the RTL (run record RTL freeze, section Reset pipeline), the place stage
puts the nine pipelines' stages evenly along the way from the core reset synchronizer to their
regions (``register_lines``), each copy of a last stage in the middle of its own share of reset
pins and the result merge's copies in their queue's fence. The runs below went from synthesis
through the ECO stage on the partition views of commit ``22713cc``, and their losses are against
their own routed tables.

In run 8 (commit ``888af9c``) the stages were placed but their test-mode bypass multiplexers were
not, so the merge's last stages drove 0.43 pF to bypasses that the legalizer had put 2.4 mm away,
west of the partitions, and placement ended at -1.40 ns on the merge's recovery::

     2    0.43    2.66    2.04    2.04 ^ u_reset_result_merge.final_stage[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.42    2.64    2.86    4.90 ^ _0814_/X (sg13g2_mux2_1)

Run 9 (commit ``3ee32ab``) placed each bypass on its register and in its fence, but found none,
since the scan swap ties each register's own scan input to its output until the chains are
stitched and the register therefore had two loads. Placement ended at -0.15 ns. Run 10 (commit
``3b6d182``) leaves the register's own pin out and places every bypass. The ports' reset bound
names the synchronizers' first stages from run 9 on, since a path from ``rst_n`` to any other
register runs through the bypasses, which ``test_mode`` low deselects; those paths had ended at the
bypass inputs 2 mm away and missed the 3.333 ns bound by 0.33 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Loss after placement, the tree and global routing (ns)
     - Setup after placement, the tree, global routing and the ECO stage (ns)
     - Reset endpoints among the 1,000 (over the placement margin)
     - Global routing
   * - 6 (no reset pipeline)
     - 1.629, 0.942, 0.783
     - +0.31, -, -, +0.17
     - 201
     - 7,476 tracks, no congestion warning
   * - 9
     - 1.575, 0.938, 0.823
     - -0.15, +0.30, +0.42, +0.23
     - 58 (58)
     - 2,108 tracks over 115%, 268 gcell edges short, congestion warning
   * - 10
     - 1.387, 0.759, 0.380
     - +0.28, +0.44, +0.36, +0.18
     - 24 (24)
     - 1,908 tracks over 115%, 141 gcell edges short, congestion warning

The losses of run 10 by class (``make margin-ranking``):

   ==============  =======================  =========  ====  ======  =======  ========
   Stage           Class                    Endpoints  Over  Median  Largest  Dominant
   ==============  =======================  =========  ====  ======  =======  ========
   placement       reset release            24         24    1.276   4.886    data
                   partition links          332        143   0.095   1.845    data
                   port budgets             59         59    0.778   1.242    clock
                   clock branch offsets     266        21    0.064   0.524    clock
                   data                     318        71    -0.048  1.641    data
   clock tree      reset release            24         24    0.473   0.486    data
                   partition links          332        123   0.081   1.027    data
                   port budgets             78         72    0.395   0.996    data
                   data                     437        40    -0.015  0.745    data
   global routing  reset release            24         23    0.372   0.516    data
                   partition links          332        59    -0.007  0.508    data
                   port budgets             59         59    0.273   0.362    clock
                   data                     429        38    0.004   0.673    data
   ==============  =======================  =========  ====  ======  =======  ========

The reset lines took the reset endpoints among the worst 1,000 from 201 to 24, and those left are
the sample input's status counters (``symbol_count``, ``cut_drops``), whose 267 reset pins lie
between the west pins and the AXI registers under the north pins, so the last stage's tree spans
about 1.5 mm, and the AXI clock divider, which the clock structure moves to the north pins after
placement timed it (4.89 ns). The largest losses after placement and the tree are now the links'
shared data nets (``head_data[27]`` of every link loses about 1.0 ns after the tree) and the
``result_ready`` port paths into the merge, whose input delay is taken from the mean clock
arrival with the late derate while the capturing registers take the early one. Global routing
now ends with the router's congestion warning where the channel between partitions 1 and 2 meets
the merge's middle fence (x 3125, y 1008 um). Detailed routing and the ECO stage end with no
router violation.

Margins of the measured loss
----------------------------

Two runs from run 10 set a stage's margin to its measured loss and closed the stage with it. With
a global routing margin of 0.40 ns (run 11) the stage ended at +0.41 ns, but the loss after global
routing grew with the margin from 0.380 to 0.482 ns, and after placement from 1.387 to 2.291 ns.
With a tree margin of 0.80 ns as well (run 12) global routing ended at -0.38 ns and the run was
stopped. In the partition (run P1, from synthesis), a placement margin of 0.35 ns against the
measured 0.322 ns left placement at +0.28 ns and the loss grew to 0.442 ns, the median from 0.037
to 0.102 ns. In both levels the stage's own slack rises with the margin and the routed slack, which
the ECO stage repairs to its own smaller margin, does not follow, so the margins were left as
they were.

Held channel cells and repairs on failing paths
-----------------------------------------------

Reading the release 1.1 build's paths and cells found three causes that the margins had hidden.

The channel between partitions 1 and 2 lies under a partial blockage, and the legalizer counts no
rows under a blockage, so every channel repeater and the five trunk buffers of the clock to the
result merge had been moved out of the channel to its east end (the repeaters to x 3,000 to 3,250
um, the trunk buffers by up to 2,577 um in the tree stage's last legalization). Each crossing net
then ran 2.3 mm on one driver, and the merge's clock came 2.5 mm from the core branch unbuffered, so
the merge's registers were the tree's latest sinks at sign-off (2.920 ns, where the structure had
planned 2.688 ns) and set the port skew (0.278 ns). The test-mode clock's twelve padding buffers
stood side by side on one row beside the core trunk's last buffer, which drove that 2.5 mm wire,
and that spot had the build's largest VSS drop (0.460%). The repeaters and the trunk cells inside
the channel now stand LOCKED on the channel's inner rows, with the blockage cut to pieces around
their footprints (on its lowest row a repeater failed the placement check's rows test, and pieces
cut only across the channel's width let the legalizer put an FFT register into a slot, run 14), and
branch padding takes four rows in turn.

The top's repairs after placement sized every cell for slack and area, and the tree stage's repair
sized 5,052 cells down and removed 1,330 buffers, taking 1.7 to 2.1 ns from the links' data paths
that placement had left with 3 ns to spare; that was most of the placement stage's loss. From run
14 on, the repairs at the tree and at global routing change only the cells of failing paths
(``cts_repair_options`` and ``groute_repair_options``), and the ECO stage repairs setup up to
0.40 ns, which it reaches on the AXI reset's path from its port.

In the partition the placement loss arises in the tree stage: the 27 cells of the worst path, the
same cells before and after, moved by 2 to 40 um while the tree's 804 buffers and the repair's
1,578 were legalized into a die at 89%, and the path's data delay rose from 5.16 to 5.82 ns. A run
that gave placement's last repair the parasitics of a global route was stopped before its checks,
since the loss does not arise at routing. Holding every placed cell FIRM while the tree is built and
repaired (``tree_holds_placement``) took the loss to 0.205 ns (run P3), but the partition's own tree
came out 0.1 to 0.2 ns later, and its sign-off setup fell to +0.343 ns, its port skew rose to 0.132
ns and its VDD drop to 0.162%, and the top's tree on it ended at 3.010 ns (run 15). A placement
margin of 0.25 ns (P4), repairs on failing paths only (P5) and the hold through global routing's
repair as well (P6) each moved the loss back to 0.34 to 0.37 ns, onto the ``result_ready`` paths
into the output stage, whose input delay comes from the mean clock arrival with the late derate
while the output stage's registers take the early one. So the hold stays off and the partition
keeps its placement margin of 0.20 ns.

The FFT gates' and the partitions' placement arrivals were read again off run 14's routed layout
by ``flow/clock_arrivals.tcl`` (1.35 to 1.93 ns for the gates, 2.68 ns for the partitions against
2.73 ns for the top's registers), and the result merge's branch counts 0.07 ns later when the
branches are padded (``merge_clock_lead``), since its routed registers came 0.07 and 0.13 ns later
than the padding's estimate in runs 14 and 15.

Runs 13 and 14 took the release 1.1 partition, run 15 partition P3 and runs 16 and 17 partition P7.
Sign-off figures are from ``signoff run --only parasitics,slack,clocks,ir,electrical`` on each run's
own layout, flat timing and the clock tree check from ``make flat-timing`` and ``make clock-check``,
and the losses from ``make check-margins-bullace_mrx``. Each run was built in a folder of its own
from the scripts of its row, which commit ``1033896`` holds as run 16.

.. list-table::
   :header-rows: 1

   * - Run
     - Loss after placement, the tree and global routing (ns)
     - Sign-off setup and hold (ns)
     - Clock tree insertion and skew, port skew (ns)
     - IR drop VDD, VSS
     - Flat setup and hold (ns)
   * - release 1.1 build (``3e3d744``)
     - 1.760, 0.753, 0.323
     - +0.435, +0.082
     - 2.920, 0.667, 0.278
     - 0.145%, 0.460%
     - +0.295, +0.051
   * - 13, channel cells held, hold margin 0.10 ns at the ECO stage (release 1.1 partition)
     - 1.814, 0.798, 0.556
     - +0.194, +0.101
     - 2.878, 0.635, 0.163
     - 0.095%, 0.201%
     - setup not kept, hold +0.051
   * - 14, run 13 with repairs on failing paths after placement
     - 0.962, 0.670, 0.652
     - +0.471, +0.102; clock slew 181 ps at one FFT register in a blockage slot
     - 2.780, 0.523, 0.143
     - 0.134%, 0.206%
     - +0.295, +0.079
   * - 15, run 14 with the blockage cut to the cells, padding over four rows, arrivals read off run 14 (partition P3)
     - 0.894, 0.584, 0.489
     - +0.420, +0.103
     - 3.010, 0.606, 0.204
     - 0.115%, 0.143%
     - +0.286, +0.094
   * - 16, run 15 with the merge lead and the channel's inner rows (partition P7)
     - 0.898, 0.645, 0.546
     - +0.274, +0.099
     - 2.770, 0.470, 0.081
     - 0.116%, 0.143%
     - +0.295, +0.090
   * - 17, run 16 with a setup margin of 0.40 ns at the ECO stage (not kept)
     - 0.816, 0.960, 0.952
     - +0.359, +0.099
     - 2.772, 0.495, 0.078
     - 0.120%, 0.146%
     - +0.295, +0.090

.. list-table::
   :header-rows: 1

   * - Partition run
     - Loss after placement, the tree and global routing (ns)
     - ECO stage setup and hold (ns)
   * - release 1.1 build
     - 0.322, 0.268, 0.086
     - +0.19, +0.02
   * - P2, cells held while the tree is built, hold margin 0.07 ns at the ECO stage
     - 0.244, 0.248, 0.076
     - +0.12, +0.07
   * - P3, cells held while the tree is built and repaired
     - 0.205, 0.097, 0.145
     - +0.19, +0.07
   * - P4, P3 with a placement margin of 0.25 ns
     - 0.347, 0.217, 0.189
     - not read
   * - P5, P3 with repairs on failing paths after placement
     - 0.366, 0.089, 0.171
     - +0.20, +0.07
   * - P6, P3 with the cells also held through global routing's repair
     - 0.344, 0.108, 0.184
     - +0.15, +0.07
   * - P7, hold margin 0.07 ns alone (kept)
     - 0.325, 0.270, 0.119
     - +0.19, +0.07

P7's sign-off slacks are +0.426 and +0.082 ns, its port skew 0.077 ns and its IR drop 0.106% and
0.044%; P3's were +0.343 and +0.090 ns, 0.132 ns, 0.162% and 0.052%.

In run 16 the top's sign-off setup fell to +0.274 ns, on the AXI reset's path from its port to its
synchronizer (a maximum delay of 3.333 ns), whose last buffer drives 0.35 pF after the clock structure
has moved the synchronizer north; the repairs on failing paths no longer touch it. A setup margin of
0.40 ns at the ECO stage (run 17) took setup to +0.359 ns, where the corner turn's SRAM read paths
bind, but the losses after the tree and global routing rose to 0.96 and 0.95 ns, since the endpoints
that the ECO stage lifted left the worst 1,000 to endpoints that lose more. The ECO stage keeps 0.15 ns.

Not met and not checked
-----------------------

The release build (run record Release 1.1, the scripts of run 16) loses 0.898, 0.645 and 0.546 ns
at the top after placement, the tree and global routing, and 0.325 ns after the partition's
placement; no stage margin is met at the top, and the partition's placement margin is not met.
What is left at the top lies on the port budgets (76 endpoints after placement, a median of 0.49 ns,
from the clock: the input delay takes the mean arrival with the late derate and the registers the
early one), the links' shared data nets, FFT data paths whose nets grow between global and detailed
routing, and after the tree the reset release class (11 endpoints, a median of 0.8 ns of data delay
to routing, the AXI reset's synchronizer and the reset pins of FFT twiddle registers). The
partition's loss arises in the tree stage, as above. Sign-off was run on the release build and, in
part, on runs 13 to 17; the partition runs P2 to P6 were judged by their margin checks and ECO
stage alone, P3 also by sign-off's timing, clock and IR checks.
