Layer RC correlation
====================

The wire parasitics that the flow times before routing are held to the routed extraction at both
levels by the layer RC check (``make check-rc-LEVEL``). Per layer, the resistance and capacitance
before routing are compared with those fitted by least squares to every routed net of the route
stage's extraction, on each layer with 1% of the routed length or more. For nets over 200 um, the
capacitance estimated on the global routes of the groute database is compared net by net with the
extraction. Both comparisons are made at the extraction's nominal corner, with the 1.12 of the
values before routing divided out. ``make correlation`` prints the figures of both levels and the
stage margins from the reports of a build.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was built
   * - A
     - ``543363f``
     - Both levels routed, the top through the ECO stage
   * - T
     - ``23b144a``
     - The top of run A routed again on its own global-route guides
   * - P
     - ``23b144a``, with a first table fitted to runs A and T (not committed)
     - Both levels from synthesis
   * - Q
     - ``23b144a``, with the table fitted to run P alone (not committed)
     - The partition from synthesis
   * - R
     - ``c6c3379``
     - Both levels from synthesis, values pooled over P and Q (partition) and T and P (top)
   * - RB
     - ``c6c3379``, with estimates from the max-RC rules at both levels (not committed)
     - Both levels from synthesis
   * - M
     - ``ad21962`` (main)
     - Both levels routed, the top through the ECO stage of sign-off's extraction spread
   * - F
     - ``d203b26`` (main at ``d91b393`` merged)
     - Both levels from synthesis, the partition estimating from the rules
   * - FX
     - ``d203b26``, with the top estimating from the rules as well (not committed)
     - The top from synthesis
   * - G
     - ``0f505cd``
     - Both levels from synthesis, the top's values pooled over R and F (reverted in ``5e36657``)
   * - H
     - ``5e36657``
     - Both levels from synthesis, with every stage report and check figure of run F again

Global routes that were never built
-----------------------------------

The worst long nets of the top in run A had global routes two to three times longer or shorter
than their wires. ``net128865`` joins (559, 1076) and (533, 837) inside one logic column, and its
global route went 288 um west on Metal5 across the corner turn's bank 0 SRAM column, down the
column beside it on Metal4 and back, 913 um in all, where the router laid 272 um::

    +119.9%  net128865  global route M2 14, M3 7, M4 230, M5 662 um; routed M2 62, M3 19, M4 181, M5 10 um

The detailed router did not follow those routes at all. ``route.tcl`` ran a second global route
before detailed routing, and in the top's crowded logic columns the two global routes chose
different detours for different nets. Of the top's nets over 200 um, 10.3% were routed more than
40% longer or shorter than the global route that had been timed and repaired. Detailed routing
now follows the guides saved by the global-route stage. Run T routed the top of run A that way
with no router violation, and the share fell to 0.4% (the partition was at 0.0% already).

Per-layer values
----------------

``flow/tech/fit_layer_rc.py`` fits each level's values to the route-stage tables of the layer RC
check, pooled over the runs that it is given, and writes ``flow/tech/layer_rc_fitted.txt`` with a
header naming itself and its inputs (``make layer-rc-fit`` runs it on a build). ``make_tech.tcl``
writes one block a level into ``layer_rc.tcl``, each fitted value times 1.12 and the kit's
half-full values on the layers that carry less than 1% of the length.

One set cannot serve both levels. The top's Metal5 crosses the SRAM columns with few neighbours,
and its Metal4 runs crowded between them. In run A the top's extraction gave 0.114 and 0.198 fF/um
on Metal5 and Metal4 against the partition's 0.148 and 0.153, and no single value is within 10% of
both levels on either layer.

A fit to one run is not a fixed point, because the layer assignment follows the values. The
partition's Metal5 came out at 0.170 fF/um in run P, on values with 0.148, and at 0.150 in run Q,
on values with 0.170. The committed table pools two runs of each level, which put every layer of
run R within 9.1%. On main's flow (run F) the top's Metal3 moved from 0.153 to 0.178 fF/um on the
same values and missed by 0.5 points. Values pooled over runs R and F (run G) moved no layer by
more than 4%, but the top's layout came out 3.4 ns worse after the ECO stage and its Metal3 then
missed by 18.4%, so the top keeps the table of run F.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition, run A
     - Partition, run F
     - Top, run A
     - Top, run M
     - Top, run F
     - Top, run G
   * - Metal2
     - +7.7%
     - +4.1%
     - +25.2%
     - +16.4%
     - -3.7%
     - +4.2%
   * - Metal3
     - -1.2%
     - -6.9%
     - -9.0%
     - -17.3%
     - +10.5%
     - +18.4%
   * - Metal4
     - -6.9%
     - -0.0%
     - +20.8%
     - +22.3%
     - +1.3%
     - +3.3%
   * - Metal5
     - -2.5%
     - -2.7%
     - -25.3%
     - -23.1%
     - -4.6%
     - +9.6%
   * - TopMetal1
     - not routed
     - not routed
     - +2.3%
     - -9.3%
     - -2.7%
     - +4.9%

These are capacitance errors (extracted over before, less one). Resistance is within 0.2% on
Metal2 to Metal5 and within 4.3% on TopMetal1 in every run, and the vias within 3.6%.

Capacitance of long nets
------------------------

With the global routes built as timed, what is left is the capacitance of each micron of wire. On
the partition of run R the median net is right (0.177 fF/um extracted and estimated for signal
nets), but single nets spread far beyond the bound, and the estimate cannot see why:

- The 76 long clock nets are routed with the tree's non-default rule (``CTS_NDR_0``, 0.44 to 0.56
  um spacing against 0.21), so their extraction gives 0.128 fF/um against 0.154 estimated, and
  55 of them are off by more than 25%.
- Long Metal5 wires of the partition, and Metal4 wires beside the top's SRAM columns and in the
  result merge strip, have few neighbours. In run FX ``net122150``, 431 um of Metal4 at x = 191 um
  beside the FFT's SRAM column, was extracted at 0.105 fF/um and estimated at 0.168 even from the
  extraction rules.
- The layout tool's default estimate raises the layer values where the global routes are crowded.
  The values fitted to the extraction already carry the level's average crowding, so it is
  counted twice. On the top's global routes of run R the long nets came out 16.4% high on average,
  against 2.5% for the same values without that weighting.

The estimate that the layout tool makes from the extraction rules takes each wire's neighbours and
the layers around it from the global routes, and it gets the clock nets right as well (5.1% at
the median at both levels of run R). The rules are the kit's with capacitance scaled by 1.12
(``rcx_max.rules``), which scales every estimate by exactly 1.12, so the comparison stays at the
nominal corner. On the global routes of run R:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Partition, median
     - Partition, 95th percentile
     - Top, median
     - Top, 95th percentile
   * - Layer values, weighted by crowding (the tool's default)
     - 9.1%
     - 35.4%
     - 16.7%
     - 58.9%
   * - Layer values alone, at the global-route cells' centres
     - 15.5%
     - 45.4%
     - 12.6%
     - 46.0%
   * - Extraction rules
     - 7.3%
     - 24.7%
     - 8.9%
     - 27.1%

The partition estimates from the rules (``estimate_from_rules`` in its setup). The top kept the
layer values until ``e6b5f4c`` (see below). In run FX the rules took its long nets from 17.6% and 56.3% to 9.3% and 28.3%, and
its setup slack after the ECO stage from +0.01 to +0.17 ns, but the forwarded ``axi_aclk`` then
missed hold by 0.06 ns after the ECO stage, and its Metal3 and TopMetal1 values missed the
extraction by 13.8% and 12.3%.

Lowering the global router's layer adjustments was tried on the top at the clock tree database of
run P, with the routes of each trial built. It moved the long-net figures by a point or two and
was left as it is:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4 and above
     - Median
     - 95th percentile
   * - 0.65, 0.5, 0.15 (the flow's)
     - 15.2%
     - 52.6%
   * - 0.3, 0.3, 0.15
     - 14.4%
     - 49.6%
   * - 0.15 on all
     - 14.5%
     - 51.4%
   * - none
     - 14.5%
     - 48.3%, and Metal2 13.2% off per layer

The long-net figures of every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, median and 95th percentile
     - Top, median and 95th percentile
   * - A
     - 8.9%, 31.3%
     - 13.9%, 55.7%
   * - T
     - not run
     - 11.7%, 45.1%
   * - R
     - 9.1%, 35.4%
     - 16.7%, 58.9%
   * - RB
     - 7.4%, 24.5%
     - 8.8%, 28.3%
   * - M
     - 8.9%, 31.5%
     - 14.3%, 64.6%
   * - F
     - 7.5%, 22.9%
     - 17.6%, 56.3%
   * - FX
     - not run
     - 9.3%, 28.3%
   * - G
     - 7.5%, 22.9%
     - 15.4%, 50.0%

``make correlation`` on run H::

    level             nets  median       95th percentile  mean    verdict
    detect_partition  1699  7.5% (10%)   22.9% (25%)      +0.1%   pass
    bullace_mrx       3960  17.6% (10%)  56.3% (25%)      +14.2%  MISS

Stage margins
-------------

The margin check measures the slack lost from each stage to the ECO stage's extraction by 99% of
the worst 1,000 endpoints. At the top the loss after global routing fell from 0.710 ns in run M
to 0.334 ns in run F.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition (place, cts, groute)
     - Top (place, cts, groute)
   * - M
     - 0.799, 0.468, 0.171 ns
     - 3.572, 1.317, 0.710 ns
   * - F
     - 0.950, 0.279, 0.226 ns
     - 3.113, 1.305, 0.334 ns
   * - FX
     - not run
     - 1.996, 1.126, 0.286 ns

The margins were 0.20, 0.15 and 0.10 ns at both levels until the round below.

Timing
------

Every change of the values or of the estimate moves the whole layout, and the top's timing after
the ECO stage moved by more than its margin. Setup and hold worst slack at the slow corner, in ns,
from each stage's own report (on main's flow the ECO stage times sign-off's extraction spread):

.. list-table::
   :header-rows: 1

   * - Run
     - Partition after the ECO stage
     - Top at global route
     - Top after detailed routing
     - Top after the ECO stage
   * - R
     - +0.36, +0.03
     - +0.03, -0.04
     - +0.30, -0.06
     - +0.30, +0.08
   * - RB
     - +0.44, +0.15
     - -0.30, -0.22
     - -0.00, -0.29
     - +0.04, +0.08
   * - F
     - +0.43, +0.09
     - -0.25, -0.50
     - +0.18, -0.28
     - +0.01, +0.04
   * - FX
     - not run
     - +0.23, -0.24
     - +0.25, -0.26
     - +0.17, -0.06
   * - G
     - +0.43, +0.09
     - -0.80, -0.09
     - -0.30, -0.09
     - -3.36, +0.08

In run G the ECO stage started from -0.50 ns of setup and -0.52 ns of hold on its extraction, and
its second round kept a hold repair that took the result merge's reset synchronizer to -3.36 ns.
Every run in the table routed with no router violation.

Layouts of the factor engine and the clock structure
----------------------------------------------------

The values above were fitted to the one-pipeline engine and to a top without its clock structure.
The runs below start from the build of commit ``1ec4faf`` (run J) and build both levels from
synthesis unless the table says otherwise. Runs N, S, U, X and D2 to D4 were built from
uncommitted states of the flow, which the table names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was built
   * - J
     - ``1ec4faf``
     - Both levels, as built at that commit before this round
   * - K
     - ``17e1259``, the top with the ECO stage of ``4dd6214``
     - Both levels, values refitted to run J
   * - L
     - ``e6b5f4c``
     - The top, estimating from the rules
   * - N
     - ``e6b5f4c``, with the reset buffers of placement kept from later repairs (not committed)
     - Both levels
   * - S
     - ``e6b5f4c``, with margins of 0.50, 0.50 and 0.25 ns at the top and 0.45, 0.45 and 0.25 ns at
       the partition, setup repair after the tree neither sizing down nor removing buffers, and the
       AXI test clock 0.2 ns late (not committed)
     - Both levels
   * - U
     - Run S with the core reset's tree built by the tree builder at placement (not committed)
     - The top
   * - V
     - ``3232528``
     - Both levels
   * - X
     - ``98172ba``, with the top's margins at 2.40, 0.90 and 0.65 ns and the partition's of
       ``3232528`` (not committed)
     - Both levels, the partition as in run V
   * - D1 to D4
     - ``3232528``, with the partition's margins at 0.20, 0.45 and 0.25 (D1), 0.30, 0.30 and 0.13
       (D2), 0.30, 0.45 and 0.25 (D3) and 0.25, 0.45 and 0.25 ns (D4) (not committed)
     - The partition
   * - W
     - ``98172ba``
     - Both levels

Per-layer values on the new layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run J missed by -12.5% on the partition's Metal4 and by -19.7%, -14.2% and +10.7% on the top's
Metal2, Metal4 and Metal5. ``make layer-rc-fit`` on run J (``17e1259``) put every layer of both
levels within 9.9% in run K. The top then moved to estimates from the extraction rules (below),
which moved its layers again, by up to -21.7% on Metal5 in run L, although the values were those
of run K. With the rules in the layout's estimates, the layer values reach the top's layout only
through synthesis, so a fit to such layouts holds better. The top's values of ``90545a4`` are pooled
over runs L, U and V. On run W they are within 10.4% on every layer, and the partition's within
9.5%.

.. list-table:: Capacitance error per layer (extracted over before, less one)
   :header-rows: 1

   * - Run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - J, partition
     - -0.2%
     - -6.8%
     - -12.5%
     - +2.4%
     - not routed
   * - K, partition
     - -7.9%
     - +4.7%
     - +3.9%
     - -3.9%
     - not routed
   * - W, partition
     - -9.5%
     - +4.9%
     - +4.5%
     - -2.5%
     - not routed
   * - J, top
     - -19.7%
     - +6.5%
     - -14.2%
     - +10.7%
     - +0.8%
   * - K, top
     - +4.9%
     - -2.2%
     - +9.0%
     - -9.9%
     - -4.8%
   * - L, top
     - +11.2%
     - -17.7%
     - +7.0%
     - -21.7%
     - -4.5%
   * - V, top
     - +8.5%
     - -7.1%
     - +5.6%
     - -13.9%
     - -7.0%
   * - X, top
     - -0.2%
     - +1.7%
     - -1.5%
     - +1.7%
     - -5.0%
   * - W, top
     - +2.0%
     - +10.4%
     - -1.1%
     - +0.7%
     - +4.1%

Runs X and W share the top's values and differ in its margins and in the partition. Metal3 carries
a fifth of the top's wire, and its extracted value came out at 0.151 and 0.164 fF/um in these two
runs, so the 10% bound on it is met or missed by how the layout falls.

Long nets at the top
~~~~~~~~~~~~~~~~~~~~

In run J the top's nets over 200 um were estimated 27.4% high on average. The global routes were
no longer the cause (median length within 2.3% of the routed one), but the capacitance per micron
was, and on the refitted values of run K the mean fell to +12.9%. The rest came from the layout
tool's default estimate, which raises the layer values where the global routes are crowded, on
values that already carry the level's average crowding. The three estimates on the global routes
of run K:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Median
     - 95th percentile
     - Mean signed error
   * - Layer values, weighted by crowding (the tool's default)
     - 13.3%
     - 46.9%
     - +12.9%
   * - Layer values alone
     - 13.7%
     - 35.4%
     - +0.7%
   * - Extraction rules
     - 9.2%
     - 29.4%
     - +2.5%

The top now estimates from the rules as the partition does (``e6b5f4c``). The hold miss at the
forwarded ``axi_aclk`` that kept it on the layer values in run FX came back in run L (-0.12 ns
after the ECO stage, shift mode). That output is a clock at its pin, which the repairs cannot
delay, and in shift mode it comes through the AXI clock mux's test-mode input, which the clock
structure brought level with the divided clock. The structure now brings that input 0.35 ns later
than the divided clock (``clock_test_lead``). At 0.2 ns, hold after the ECO stage was +0.06 ns in
run S and -0.02 ns at the fast corner in run V. Run W ends the ECO stage at +0.10 ns.

With the rules, 282 of the 3,403 long nets of run K stay beyond 25%. Only 14 of them have a global
route more than 15% longer or shorter than the wire, so the error is per micron. Most are Metal4
wires over-estimated in the logic columns west of the partitions and in the result merge strip,
where the router left fewer neighbours than the global routes' crowding promised. Of the 40 nets
estimated lowest, 11 run on the merge strip's west edge at x = 3150 um, beside the partitions'
east edge, whose obstruction the extraction counts and the estimate does not. In the partition the
tail is the same per-micron spread, mostly on long Metal5 wires (102 of the 115 nets beyond 25% in
run K), and the global routes' lengths are within 15% on all but 3 of them.
Neither level meets the 95th percentile bound in any run of this round:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, median and 95th percentile
     - Top, median and 95th percentile
   * - J
     - 8.6%, 30.5%
     - 27.8%, 67.8%
   * - K
     - 8.7%, 29.8%
     - 13.3%, 46.9%
   * - L
     - as K
     - 9.1%, 29.4%
   * - S
     - 8.1%, 27.6%
     - 9.3%, 30.2%
   * - U
     - as S
     - 8.5%, 28.3%
   * - V
     - 8.7%, 29.8%
     - 9.1%, 29.5%
   * - X
     - as V
     - 8.6%, 29.1%
   * - W
     - 8.9%, 28.7%
     - 9.4%, 30.0%

Stage margins on the new layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 99th percentile of the worst 1,000 endpoints is the tenth largest loss, so ten endpoints decide
it. At the top these are the core reset's recovery pins and the corner turn's partition links,
which lose 1 to 3 ns after placement, far more than any path of the data. In run L, the recovery at
``u_fft.twiddle0.multiplier.data_sum[4]`` passed 16 buffers of the reset tree that placement's
electrical repair had built, and 22 after the ECO stage, with buffers of setup repair and of the
ECO stage's slew repair put into it. The synchronizer's clock arrives on the core branch and the
register's on the FFT branch, 0.44 ns apart::

    placement  arrival 2.802  required 6.165  slack 3.363 (ideal clocks)
    ECO stage  arrival 7.439  required 8.591  slack 1.152

The partition links' data pass ``load_slew92864``, ``92867`` and ``92868``, which placement sized
as ``sg13g2_buf_2``, ``buf_4`` and ``buf_4``. The setup repair after the tree, which sized 5,889
cells down in that run, left them at ``sg13g2_buf_1`` on nets of about a millimetre, and after
routing each took 1.0 to 1.1 ns (slew 1.275 ns).

These were tried at the top, each on a whole run, and none is kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Result
   * - The clocks' expected arrival at placement: 2.7 ns of latency on every clock and 1.15 ns on
       the partitions' clock pins (2.7 ns less their view's 1.55 ns of insertion)
     - L, placement timed again
     - 99th percentile loss 1.919 ns without and 1.920 ns with; of the endpoints in it only
       ``scan_out[14]`` moved. A latency common to every register cancels, and the partitions'
       views already hold their insertion in their arcs
   * - The reset buffers of placement kept from later repairs
     - N
     - setup -2.22 ns after placement and -0.93 ns after the ECO stage, at the result merge's reset
       synchronizer 3 mm from the core reset, whose branch no repair could then mend
   * - The core reset's tree (7,728 pins) built by the tree builder at placement and kept
     - U
     - 1,331 buffers and a recovery slack of 4.4 ns at placement, but later repairs still put
       buffers between its levels, and the loss after placement rose to 3.10 ns
   * - Setup repair after the tree neither sizing down nor taking out buffers
     - S
     - loss after the tree 1.53 ns. With the reset buffers kept (run N), leaving out sizing down
       alone had taken it from 0.78 to 0.48 ns
   * - Margins of the measured loss, 2.40, 0.90 and 0.65 ns
     - X
     - setup -1.39 ns and hold -0.13 ns after the ECO stage, and losses of 6.18, 6.00 and 5.60 ns

The top keeps margins of 0.20, 0.15 and 0.10 ns. At the partition the losses are those of data
paths, and they move by 0.2 to 0.4 ns with any change of a margin, since each margin moves the
whole layout. Raised after the tree and after global routing to 0.45 and 0.25 ns, from the losses
of run V with headroom, both cover their loss (run W), and setup after the ECO stage rises from
+0.34 to +0.42 ns. Raising placement's margin to cover its loss made that loss larger:

.. list-table:: Partition margins and losses (place, tree, global route), in ns
   :header-rows: 1

   * - Run
     - Margins
     - Loss
     - Setup and hold after the ECO stage
   * - V
     - 0.20, 0.15, 0.10
     - 0.227, 0.383, 0.160
     - +0.34, +0.08
   * - S
     - 0.45, 0.45, 0.25
     - 0.693, 0.350, 0.175
     - +0.09, +0.04
   * - D2
     - 0.30, 0.30, 0.13
     - 0.386, 0.606, 0.095
     - +0.39, +0.03
   * - D3
     - 0.30, 0.45, 0.25
     - 0.648, 0.646, 0.128
     - +0.36, +0.04
   * - D4
     - 0.25, 0.45, 0.25
     - 0.492, 0.311, 0.111
     - +0.36, +0.04
   * - D1, W
     - 0.20, 0.45, 0.25
     - 0.272, 0.274, 0.105
     - +0.42, +0.05

.. list-table:: Loss of every run (place, tree, global route), in ns
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - J
     - 0.526, 0.312, 0.168
     - 1.859, 1.126, 0.856
   * - K
     - 0.227, 0.383, 0.160
     - 2.815, 1.136, 0.461
   * - L
     - as K
     - 2.142, 0.795, 0.361
   * - N
     - 0.396, 0.416, 0.229
     - 1.369, 0.784, 0.224
   * - S
     - 0.693, 0.350, 0.175
     - 1.507, 1.534, 0.817
   * - U
     - as S
     - 3.096, 1.960, 1.387
   * - V
     - 0.227, 0.383, 0.160
     - 2.397, 0.864, 0.640
   * - X
     - as V
     - 6.180, 6.001, 5.603
   * - W
     - 0.272, 0.274, 0.105
     - 2.018, 1.000, 0.526

Timing of this round
~~~~~~~~~~~~~~~~~~~~

Setup and hold worst slack after the ECO stage, in ns, from the stage's own report. Every run
routed with no router violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - K
     - +0.34, +0.08
     - +0.31, -0.02
   * - L
     - as K
     - +0.50, -0.12
   * - N
     - +0.32, +0.05
     - -0.93, -0.19
   * - S
     - +0.09, +0.04
     - +0.32, +0.06
   * - U
     - as S
     - +0.27, -0.05
   * - V
     - +0.34, +0.08
     - +0.44, -0.02
   * - X
     - as V
     - -1.39, -0.13
   * - W
     - +0.42, +0.05
     - +0.17, +0.10

The ECO stage of run K stopped at first, because the capacitance buffer of a net behind a repair
buffer that had joined a fence was refused (``insert_buffer`` on a cell kept from the repairs). The
stage now lifts that hold while the buffer goes in (``4dd6214``).

``signoff run --only slack,electrical,clocks`` on run W passes at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, every mode and corner
     - +0.430 ns
     - +0.269 ns
   * - hold slack, every mode and corner
     - +0.072 ns
     - +0.098 ns
   * - whole sign-off run at ``031c35f``, for comparison
     - +0.337, +0.052 ns
     - +0.402, +0.062 ns

The top's setup is 0.13 ns below that of the whole sign-off run. Its worst path is the recovery of
the result merge's reset synchronizer from the core reset, the same branch that sets the top's
margin losses.

``make correlation`` on run W::

    level             nets  median      95th percentile  mean   verdict
    detect_partition  1291  8.9% (10%)  28.7% (25%)      +1.7%  MISS
    bullace_mrx       3797  9.4% (10%)  30.0% (25%)      +4.0%  MISS

    level             stage   margin  loss   verdict
    detect_partition  place   0.20    0.272  MISS
    detect_partition  cts     0.45    0.274  pass
    detect_partition  groute  0.25    0.105  pass
    bullace_mrx       place   0.20    2.018  MISS
    bullace_mrx       cts     0.15    1.000  MISS
    bullace_mrx       groute  0.10    0.526  MISS

Every layer passes but the top's Metal3 (+10.4%).

Open
----

- Nets over 200 um miss the 95th percentile bound at both levels: 28.7% at the partition and 30.0%
  at the top in run W, against 25%, with both medians met (8.9% and 9.4%). The global routes are
  followed, and what is left is the capacitance per micron of single wires, whose neighbours after
  detailed routing no estimate on the global routes sees: long Metal5 wires of the partition,
  Metal4 in the top's logic columns and result merge strip, and wires beside the partitions' edge.
- The top's Metal3 is 10.4% off in run W, and within 10% in run X on the same values.
- Stage margins: the partition's placement loses 0.272 ns against its 0.20 ns margin in run W,
  and the other two stages pass. The top loses 2.018, 1.000 and 0.526 ns against 0.20, 0.15 and
  0.10 ns, at the core reset's recovery and the corner turn's partition links, whose trees and
  drivers the later repairs rebuild. Larger margins made the losses larger at both levels.
- The top's sign-off setup slack in run W (+0.269 ns, at the result merge's reset synchronizer) is
  0.13 ns below that of the whole sign-off run at ``031c35f``.
- The partition's placement ends at -0.04 ns (an SRAM address input) in runs K, V and W.
- The top's global routes leave 0.6% of the die over capacity in run W, up to 143% beside the corner
  turn's second SRAM column (0.3% and 122% at ``bf9097f``). Detailed routing ends with no violation.
- Runs N, S, U, X and D2 to D4 were built from uncommitted states. The sign-off command ran only its
  slack, electrical and clock checks, on run W alone. Flat timing, the clock tree check over both
  levels, equivalence and the sign-off command's other checks were not run on the layouts of this
  record.

Rules for long nets
-------------------

In the sign-off run at ``22713cc`` the partition's nets over 200 um met the median bound (9.5%) and
missed the 95th percentile (31.3%). Of the 98 nets beyond 25%, 90 were estimated high, and 82 of
these ran mostly on Metal5. Every one had a global route within 15% of its wire, so the error was
in the capacitance per micron. The estimate takes a wire's neighbours from the crowding of its
gcells, and detailed routing left these wires fewer neighbours than that. A rule that keeps the
tracks beside a long net free gives the estimate and the extraction the same neighbours, provided
that the estimate applies the rule.

The layout tool's help was read for rules, shielding, the estimate and placement (tool notes,
section Rules for long nets). A rule of wider spacing is made by ``create_ndr`` and given net by
net by ``assign_ndr``. No command makes shield wires. The help of the estimate on global routes
says nothing of rules, but on the sign-off build's global routes a rule of twice the spacing on
its 1,093 nets over 200 um lowered their estimated capacitance by 23.5% with the routes unchanged,
so the estimate applies a net's rule. The global router drops a rule from a net's demand where the
gcells lack room, and the net keeps it for detailed routing. No placement option counts or shortens
long nets as such, and none was tried.

The global-route stage of a level whose setup gives ``long_net_spacing`` now gives every signal
net without a rule whose first global route is over ``long_net_um`` the rule ``long_net``, and
routes the die again before the estimate and the setup repair. The partition asks for twice the
spacing on every layer beyond 200 um (``b5248a5``).

Runs
~~~~

Runs NR0 to NR4 start from the clock tree database of the sign-off run at ``22713cc`` and run
global routing, detailed routing and the ECO stage. Run NR5 builds the partition from synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
   * - NR0
     - ``56e1469``
     - Nothing, as a check that the stages repeat the sign-off run's figures (they do, to the digit)
   * - NR1
     - ``b5248a5``
     - Nets over 200 um on twice the spacing on every layer
   * - NR2
     - ``b5248a5``, with the rule on Metal4 and Metal5 alone (not committed)
     - As NR1, the lower layers at their own spacing
   * - NR3
     - ``b5248a5``, with the second global route held to the tracks (not committed)
     - As NR1
   * - NR4
     - ``56e1469``, with setup repair on the global routes asked to give long late nets a wide rule
       of its own (not committed)
     - No rule of the flow's
   * - NR5
     - ``205ad18``
     - As NR1, with the partition's layer values refitted to NR1, from synthesis

Results
~~~~~~~

Long nets and layer values from ``make check-rc-detect_partition``. Demand is that of the global
route with the rule, against the tracks that the layer adjustments leave. The edges over capacity
are those left after the stage's setup repair, and every one of them has free tracks. Slack is that
of the ECO stage's own report, in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Long nets, median and 95th percentile
     - Capacitance error, Metal2 to Metal5
     - Nets ruled
     - Global-route demand
     - Edges over capacity
     - Routed wire
     - Setup and hold
   * - NR0
     - 9.5%, 31.3%
     - -2.9%, +2.0%, -8.4%, -3.2%
     - none
     - 245,429 of 624,365 (39.3%)
     - 19 tracks on 19 edges
     - 1,816,843 um
     - +0.18, +0.04
   * - NR1
     - 5.3%, 15.6%
     - +6.1%, -2.3%, -10.9%, -35.7%
     - 1,093
     - 286,922 of 653,394 (43.9%)
     - 162 tracks on 156 edges
     - 1,893,846 um, 17.7% off the tracks
     - +0.07, +0.02
   * - NR2
     - 17.5%, 53.8%
     - -5.7%, +15.1%, -7.2%, -30.3%
     - 1,093
     - 247,686 of 624,365 (39.7%)
     - 48 tracks on 48 edges
     - 1,836,492 um
     - +0.07, +0.05
   * - NR3
     - 5.0%, 18.2%
     - +11.7%, -5.8%, -10.8%, -36.4%
     - 1,093
     - 300,131 of 624,365 (48.1%)
     - 86 tracks on 81 edges
     - 1,885,175 um
     - +0.06, +0.03
   * - NR4
     - as NR0
     - as NR0
     - none
     - as NR0
     - as NR0
     - as NR0
     - as NR0
   * - NR5
     - 5.0%, 15.4%
     - -4.4%, +0.2%, -4.1%, +0.3%
     - 941
     - 279,527 of 653,394 (42.8%)
     - 90 tracks on 86 edges
     - 1,805,942 um, 18.0% off the tracks
     - +0.04, +0.03

Every run routed with no router or antenna violation and no electrical violation after the ECO
stage. The rule takes the 95th percentile from 31.3% to 15.6% on the same clock tree, and the
median from 9.5% to 5.3%. In NR5 six nets stay beyond 25%, four high and two low, and four of the
six have global routes more than 15% longer or shorter than their wires. The largest errors are a
net of 210 um estimated 47.6% low and a net of 1,089 um estimated 40.4% high::

    absolute error: median 5.0% (bound 10%), 95th percentile 15.4% (bound 25%); mean signed error -0.1%
       -47.6%    20.52    39.20   209.6  pipes[0].lane.detect.second_entry[17]
       +40.4%   151.60   107.99  1088.5  net34290

The rule moves the layer values, since the ruled nets carry much of the Metal5 wire. On the values
of the sign-off run, NR1 missed by -35.7% on Metal5 and -10.9% on Metal4. ``make layer-rc-fit
FIT_LEVELS=detect_partition`` refitted the partition's values to NR1 and kept the top's
(``205ad18``; the generator now keeps the values of a level that it is not given). The partition
estimates from the extraction rules, so its layer values reach the layout only through synthesis.
In NR5 Metal5 carries 22.8% of the wire against 23.1% in NR1, and every layer is within 4.4%.

The global router kept the rule in the demand of 274 of the 1,093 ruled nets in NR1 (304 of 941 in
NR5) and dropped it from the others where the gcells lacked room. Detailed routing kept the rule on
all of them but near pins, where 3,953 um of 327 nets in NR5 are written narrower. The extra tracks
that the ruled wires need were found by routing 18% of the wire off the tracks, which the router
checks as any other wire.

These did not work:

- The rule on Metal4 and Metal5 alone (NR2). The long nets moved down to Metal3, which then came out
  15.1% over its value, and the 95th percentile rose to 53.8%.
- Holding the second global route to the tracks (NR3). Its demand rose to 48.1% of the tracks,
  detailed routing took 128 s against 46 s, and Metal2 came out 11.7% over its value.
- The setup repair's own rule for long late nets (NR4). The repair at global routing closed the
  partition by sizing alone and gave the rule to no net, so the run is NR0 again.

Cost
~~~~

The rule costs routing resource and setup slack. In NR5 the global route with the rule asks for
18.9% more tracks than the first one of the same run (235,012), and the ECO stage ends at +0.04 ns
of setup against +0.18 ns in NR0. A whole sign-off run on NR5 (``signoff run``, not recorded)
passes 28 checks and fails one, the record check, because sign-off setup slack falls from the
recorded +0.415 ns to +0.260 ns, beyond its allowance of 0.133 ns. Its lock check found no locked
files beside that working copy and was not applicable. Hold falls from +0.062 to +0.053 ns. The
routing check holds ruled nets to the technology's spacing, not to the rule's, so that the rule was
kept is seen only in the extraction. Utilization after placement is 89.3% (691,027 um2 of cells),
against 89.6% in the sign-off run. The stage margins of NR5 lose 0.516, 0.400 and 0.142 ns at
placement, after the tree and after global routing, against margins of 0.20, 0.45 and 0.25 ns, so
placement misses as before (0.330 ns in NR0) and the other two pass.

The top
~~~~~~~

Run TR1 gave the top the partition's rule (``205ad18``, with ``long_net_spacing`` of ``*2`` in the
top's setup, not committed) from the clock tree database of the sign-off run at ``22713cc``, on the
partition's views of that run. It ruled 3,375 nets. The global route with the rule left 13,165
tracks over the adjusted capacity on 6,381 gcell edges, against 6,711 on 3,951 without it, and
detailed routing ended with no violation. But the router wrote 1,413,286 um of the ruled nets'
wire, about nine tenths of it, at the technology's spacing, where the partition's NR5 kept the rule
on all but 3,953 um of about 493,000. The estimate applied the rule all the same, so the long
nets came out low:

.. list-table::
   :header-rows: 1

   * - Run
     - Long nets, median and 95th percentile
     - Mean signed error
     - Nets beyond 25%, high and low
     - Metal4 capacitance error
   * - Sign-off run at ``22713cc``
     - 9.9%, 30.1%
     - +5.8%
     - 281, 44
     - -10.5%
   * - TR1
     - 13.9%, 36.9%
     - -12.5%
     - 66, 727
     - -14.5%

The ECO stage of TR1 did not end. Its detailed routing after the repairs rose from 806 violations
to 173,651 over ten iterations, and the run was stopped there, so its margins and slacks were not
measured. The top keeps no rule.

Top layer values refitted
~~~~~~~~~~~~~~~~~~~~~~~~~

Run TR2 refitted the top's layer values by the generator from the routed extraction of run 10 of
the record Stage margins by design alone (``make layer-rc-fit FIT_LEVELS=bullace_mrx``), which had
Metal3 at +11.6% and Metal4 at -7.9%, and routed the top again. Every layer then came within 10%
(Metal3 -8.3%, Metal4 +4.1%), but the long nets stayed at 9.6% and 30.4%, global routing ended with
the router's congestion warning (759 gcell edges short of tracks), and setup after the ECO stage was
-0.08 ns, which fails the flow's own check. The refit moved the layer assignment again, by about
the same amount in the other direction on Metal3, so it was not kept, and what in the router reads
the values to assign layers was not found in this run.

Rule on the longest top nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run TR3 gave the partition's rule (twice the spacing) only to the top's nets whose first global
route is over 1 mm, on the release 1.1 build's synthesis and partition (commit ``ae49de1`` with
``long_net_um`` 1000 and ``long_net_spacing`` ``*2`` in the top's settings, not committed), since in
TR1 the top's routes had been too crowded to keep the rule on the 200 um nets. 168 nets took the
rule, and global routing left it off 164 of them where gcells were short of room (GRT-9039).
Detailed routing ended with no violation and setup after the ECO stage was +0.22 ns. The long nets
came to 9.5% at the median and 27.6% at the 95th percentile, against 10.1% and 31.7% on the release
build, still over the 25% bound, Metal4 moved from -10.1% to -11.6%, and global routing still ended
with the router's congestion warning (405 gcell edges short). The run was not kept.

Open
~~~~

- At the top the rule does not work, because its routes are too crowded for the router to keep it.
  Its long nets stay at 9.9% and 30.1% (sign-off run at ``22713cc``), over the 25% bound at the
  95th percentile, and its Metal3 and Metal4 values at +11.9% and -10.5%.
- The sign-off record holds the figures of the run at ``22713cc``, so a sign-off run of a layout
  with the rule fails the record check on setup slack until a recorded run replaces them. The
  hand-off views and the top on the partition's new views were not built.
- NR5 widens the placement stage's loss from 0.330 to 0.516 ns against its 0.20 ns margin.
