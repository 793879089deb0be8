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

The partition estimates from the rules (``estimate_from_rules`` in its setup). The top keeps the
layer values. In run FX the rules took its long nets from 17.6% and 56.3% to 9.3% and 28.3%, and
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

The margins are 0.20, 0.15 and 0.10 ns.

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

Open
----

- The top's long-net capacitance is off by 17.6% at the median and 56.3% at the 95th percentile
  (run F), against 10% and 25%. Estimates from the rules reach 9.3% and 28.3% (run FX), and the
  nets left beyond 25% are mostly Metal4 wires beside the SRAM columns and in the result merge
  strip, whose few neighbours no estimate on global routes sees. They are not used at the top
  while ``axi_aclk`` misses hold with them.
- The top's Metal3 capacitance is 10.5% off (run F). The top's fitted Metal3 came out at 0.153,
  0.178 and 0.194 fF/um in runs R, F and G on values within 4% of each other, so at the top the
  10% bound is met or missed by how the layout falls.
- Every stage margin misses at both levels in run F, as in run M.
- At the partition the layout's estimates read the rules, and its layer values serve synthesis,
  which still reads them, and the layer check.
- Runs P, Q, RB and FX were built from the uncommitted states that the table of runs names. The
  sign-off command, flat timing, the clock check and the equivalence check were not run on the
  layouts of this record.
