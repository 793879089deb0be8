Layout checks
=============

The project's layout checks were first run with ``make checks`` at both levels on the build of
commit 0cdac1d, whose stage inputs match that commit by their hashes: the partition routed and
the top globally routed against the routed partition's views. The partition passes the
floorplan and TopMetal2 checks and misses the long-net capacitance bound and two of its three
stage margins. The top passes its floorplan check and fails the other three because it has no
routed database.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Partition
     - Top
   * - Utilization after placement
     - 62% in a partition
     - 59.0% (60.7% routed)
     - 80.7%, not limited
   * - Channels between partitions
     - 30 um
     - none
     - 10.0, 30.0 and 10.0 um
   * - Pin edges
     - the plan's edge for every pin
     - met
     - met
   * - TopMetal2 spacing (TM2.bR)
     - 5 um beside a line over 5 um wide for over 50 um
     - no TopMetal2 shape
     - no routed database; at global route the closest pair is the two rings, 6.0 um apart
   * - Layer R and C
     - 10% on every layer with 1% of the routed length
     - R within 0.2%, C within 7.7%
     - no routed database
   * - Capacitance of nets over 200 um
     - 10% median, 25% at the 95th percentile
     - 9.3% and 32.1%
     - no routed database
   * - Stage margins, 99% of the worst 1,000 endpoints
     - 0.20, 0.15 and 0.10 ns
     - 0.484, 0.373 and 0.053 ns
     - no routed database

Utilization
-----------

Utilization is now cell area over the rows' area outside the SRAMs and their 10 um halos, row by
row. The earlier figure, 61.7% after placement, took the whole core less each grown SRAM box,
which also removed the halo parts outside the core and counted twice the halos that overlap
between neighbouring SRAMs.

Stage margins
-------------

The reference is the route stage's own timing on its extraction (nominal rules, slow corner,
5% derates). The endpoints that lose most are the factor matrix registers::

    slack lost from place to the routed extraction: median -0.011 ns, 99th percentile 0.484 ns, largest 0.551 ns
        0.551   1.883   1.331  pipes[0].lane.factor.matrix.words[59].value[9]$_DFFE_PN0P_/D
    slack lost from cts to the routed extraction: median -0.009 ns, 99th percentile 0.373 ns, largest 0.450 ns
    slack lost from groute to the routed extraction: median -0.099 ns, 99th percentile 0.053 ns, largest 0.094 ns

These registers still have 1.2 to 1.5 ns of slack after routing, so the loss costs no timing
here, but the rule counts every endpoint among the worst 1,000. Their read paths lose about
0.5 ns to the routes, which the placement and clock tree estimates do not see and the setup
repair at global routing recovers. The margins and the flow were left as they are.

About a fifth of the reference endpoints are not in a stage's own list of its worst 1,000, so the
check times them again on the stage's database. That agrees with the stage's list to 0.1 ps at
placement and after the clock tree, and to 67 ps on the groute database, so at global routing
each endpoint timed again is charged 67 ps.

Capacitance of long nets
------------------------

The per-layer values of the flow agree with those fitted to the extraction of all 29,165 routed
nets, but single nets spread much wider. The values before routing take every wire with
neighbours one free track away, while extraction sees the real ones, and the fit leaves 18% (rms)
of a net's extracted capacitance unexplained by its lengths::

    1485 nets compared; 0 only in the routed database, 0 only in the groute database, 0 with no extracted capacitance
    absolute error: median 9.3% (bound 10%), 95th percentile 32.1% (bound 25%); mean signed error +5.4%
       +52.7%    44.25    28.98   312.8  pipes[0].lane.detect._07146_

Lengths of the global routes are within 3.4% of the routed ones at the median, and the
capacitance error hardly follows the length error. On some of the worst nets the estimate is
also above their global-route lengths times the per-layer values: net36771, 209 um of which
187 um on Metal5, is estimated at 42.9 fF against about 32 fF from its lengths and 28.6 fF
extracted (all at the nominal corner). The cause was not taken further.

Both comparisons are made at the extraction's nominal corner, with the 1.12 of the values
before routing divided out. Without that, the median error would be 15.7% and the 95th
percentile 47.6%.

Not run
-------

On the routed top of commit 17d6972 (`make signoff` at commit 7af6490) the TopMetal2 check
passes (closest pair the two rings, 6.0 um apart over 3,191 um), and the other two miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Top
   * - Layer C, Metal2, Metal4, Metal5
     - 10%
     - +25.2%, +20.8%, -25.3%
   * - Long-net C, median and 95th percentile
     - 10%, 25%
     - 13.9%, 55.7% (3,629 nets)
   * - Loss after placement, clock tree and global routing
     - 0.20, 0.15 and 0.10 ns
     - 3.31, 1.11 and 0.27 ns

Metal5 crosses the SRAM columns with few neighbours, so its extracted capacitance lies below the
values set before routing. Placement times ideal clocks, and the result merge's clock lands about
0.8 ns late, which the placement margin cannot foresee. No reference was taken
from a sign-off run's extraction at the max-RC corner, so the margins measure the loss to the
route stage's nominal extraction.
