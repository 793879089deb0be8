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

Not met and not checked
-----------------------

No run meets a stage margin, and the margins stay as they are. The layer check misses on nets over
200 um in every run that was checked. The whole sign-off was not run on these layouts, only the
slack and electrical checks on run 6. The placement latencies
are read off the routed layout of commit ``22713cc`` and must be read again when the clock structure
changes. The trunks of the links' shared data nets are still repaired with ``sg13g2_buf_1`` after
the tree, and the reset stages have not been placed by a run.

Reset stages
------------

The place stage can also put named register stages evenly along the way from their source cells to
the middle of what the last stage drives (``register_lines``). A way from west of the partitions to
the result merge runs through the channel between partitions 1 and 2, whose span takes no stage, so
the channel repeaters buffer the stage net that crosses it. The setting is empty until the RTL has
the reset stages. The proc was tried only on existing registers of a placed layout, where it put
three stages over 1,855 um with the channel leg, and no run has placed a real reset line yet.
