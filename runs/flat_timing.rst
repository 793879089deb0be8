Flat timing
===========

The top is not routed yet, so flat timing and the clock tree check were first run on a
provisional top. Its stages were built to global routing against the routed partition's views
(flow at commit 0cdac1d, 3 threads), which gave -2.27 ns of setup, -55.33 ns of TNS and
-0.28 ns of hold, as in the run record Top clock tree. Its netlist and a SPEF of the global-route
estimates were then written from ``groute.odb`` outside the flow. The partition is the routed
one, ``final.v`` and ``final.spef``, read for each of the four instances. Every figure here
rests on those estimates and will change once the top is routed and extracted.

Both make targets ran (``make flat-timing clock-check TOP_NETLIST=... TOP_SPEF=...``, scripts at
commit dfc2dd7), read every loaded net's parasitics, found no unclocked register and no
unconstrained endpoint inside a partition, and failed on their limits.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Mean clock arrival (ns)
   * - func, slow
     - -2.274
     - -55.33
     - -0.279
     - -13.12
     - 2.711
   * - func, fast
     - +2.329
     - 0.00
     - -0.381
     - -134.09
     - 1.374
   * - shift, slow
     - +8.389
     - 0.00
     - -0.617
     - -32.92
     - 2.713
   * - shift, fast
     - +8.916
     - 0.00
     - -0.667
     - -131.30
     - 1.376

The setup miss and the slow-corner hold miss equal the top's own figures at global routing.
The setup miss lies in the FFT's twiddle products, and the hold miss on the partitions' result
outputs into the result merge. Across the partition boundaries, setup has at least 2.01 ns at
the slow corner in both directions. Hold into the partitions has at least +0.21 ns. Hold out of
them is -0.16 to -0.28 ns at the slow corner and -0.26 to -0.38 ns at the fast one::

    u_result_merge.taken_data[31]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    1.72    1.34   -0.38 (VIOLATED)

The launch register in ``u_partition0`` sees its clock at 1.13 ns and the result merge at
1.74 ns, with 0.05 ns of wire between them. The top's hold repair works on the partition's slow
view alone, so the fast-corner miss shows only here.

In shift mode the AXI inputs miss hold by up to 0.62 ns at the slow corner. Their budgets count
from the mean clock arrival of the constraints' helper, which flat timing takes over the
partitions' registers as well. These are about 0.5 ns earlier than the top's own, so the
reference moves from 3.04 ns (the top's registers) to 2.71 ns. Timed at its own level, the top
counts from its own registers, and the two runs differ by that 0.33 ns on every port. The worst
shift-mode hold at the fast corner (-0.67 ns) is the top's own scan hop from the AXI divider
into the AXI reset synchronizer, which the flow's hold repair, run in the functional mode, does
not see.

Clock tree
----------

Arrivals of ``clk`` at the slow corner with 5% derates, func mode:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - Early, least (ns)
     - Late, most (ns)
     - Mean (ns)
   * - Top registers
     - 8,479
     - 2.602
     - 3.560
     - 3.037
   * - Top SRAM clock pins
     - 12
     - 2.598
     - 3.142
     - 2.836
   * - Partition registers, each instance
     - 3,717
     - 2.274 to 2.344
     - 2.713 to 2.793
     - 2.493 to 2.568
   * - Partition SRAM clock pins, each instance
     - 5
     - 1.975 to 2.046
     - 2.400 to 2.480
     - 2.139 to 2.214

Insertion is 3.56 ns against 5.1 ns. Skew is 1.54 ns against 0.8 ns, between a corner-turn
register beside partition 2 (late, 3.56 ns) and an SRAM of ``u_partition1`` (early, 1.98 ns),
with the common trunk's spread taken off at ``clkbuf_1_0__f_clk``. Three causes add up:

- The partition clocks its SRAMs about 0.36 ns ahead of its registers, where the specification
  (Clocking and port timing) balances them with the registers.
- The top reaches the four partition clock pins at 0.98 to 1.07 ns, from two leaf buffers, each
  driving two partitions. The specification plans 2.2 ns of trunk, and the partitions'
  leaves now come about 0.5 ns before the top's registers.
- The top's own registers spread over 0.96 ns (early 2.60 to late 3.56 ns).

The AXI divider's clock pin (0.88 ns) is left out as a node of the AXI clock's tree.

Not covered
-----------

The route stage extracts one nominal parasitic set for each level. Flat timing reads it at both
corners, where sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one,
so these figures are somewhat optimistic for setup at the slow corner. Both netlists are linked
from Liberty alone, which marks no cell as a macro, so the constraints' helper takes SRAM clock
pins into the mean clock arrival too (32 pins among 23,380). The constraints set no slew limit on
clock paths, so no clock slew measurement was written, and sign-off's own clock-pin slew check
stands.

Routed top
----------

`make signoff` at commit 7af6490 ran both scripts on the routed levels (the top of commit
17d6972, each level's extracted parasitics from its ECO stage).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func, slow
     - +0.030
     - +0.022
     - 0.00
   * - func, fast
     - +2.137
     - -0.026
     - -0.10
   * - shift, slow
     - +9.167
     - -0.263
     - -6.03
   * - shift, fast
     - +9.531
     - -0.154
     - -4.03

The shift-mode misses are the AXI inputs into the AXI registers' pin stage, which the layout's
hold repair does not see under the function-mode constraints.

.. list-table::
   :header-rows: 1

   * - Sinks (slow corner, 5% derate)
     - Early min (ns)
     - Late max (ns)
   * - Top registers
     - 2.020
     - 3.150
   * - Top SRAM clock pins
     - 2.182
     - 2.612
   * - Partition registers
     - 2.051
     - 2.509
   * - Partition SRAM clock pins
     - 2.104
     - 2.438

Insertion is 3.15 ns against 5.1 ns. The partitions' SRAM clock pins now arrive with their
registers, but the skew is 1.10 ns against 0.8 ns: the latest sinks are the result merge's
registers beyond the partitions, at up to 3.15 ns, and the earliest an FFT delay line at 2.02 ns.
