# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real
FFT, a corner-turn buffer and four hardened detection partitions (`detect_partition`) that
estimate the channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM
layers by successive cancellation, at 150 MHz on IHP SG13G2. The specification, interface,
integration notes and design review are in `doc/`, the runs and their records in `runs/`.

![detect_partition after detailed routing](doc/detect_partition_routed.png)

![bullace_mrx after placement](doc/bullace_mrx_placed.png)

The pictures are written by `make routed-picture-detect_partition` and `make picture
LEVEL=bullace_mrx` and copied to `doc/`.

Nothing is signed off. The partition is routed, and the sign-off command passes every check on
it except the mutant count (`SIGNOFF OPEN`, run record Partition sign-off). The top is placed
and globally routed against the routed partition's views and overflows. The partition's figures
come from the whole sign-off run at commit `4de7643`, whose partition later commits rebuild
with the same stage slacks; the top's from its layout stages at commit `59336e3`, on the routed partition's views (`.ci/run` runs the same stages);
the utilization, channel, TopMetal2, RC and margin figures from `make checks` at both levels on
the build of commit `0cdac1d`;
the mutant and coverage figures from `signoff run --only bench,coverage,mutants` at commit
`8af49db` for the partition and `f01e335` for the top.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Partition bench | BENCH PASS | 9 of 9 runs | closed |
| Top bench | BENCH PASS | 9 of 9 runs | closed |
| Detection latency | 40 cycles | 36 | met |
| Tone rate | 18 cycles | 14 | met |
| Symbol rate | 576 cycles | 575 | met |
| Factor rate | 64 cycles per pipe | 308 cycles, a refresh of 32 tones in about 9,900 | open |
| Partition mutants | 26 of 30, 14 of 20 in control | 24 of 30 (2 more proved equivalent), control 16 of 20 | open |
| Top mutants | 26 of 30, 14 of 20 in control | 23 of 30 (2 more proved equivalent), control 16 of 20 | open |
| Coverage, lines and branches | 90% | both levels pass; top branches 99.6% with the twiddle ROM's 128 unaddressed entries left out, 88.7% with them | met |
| Early constraint checks | PASS | both levels | closed |
| Partition at PIPES = 1 and 3, own workload | BENCH PASS | 1 passes, 3 fails (1,014 errors) | open |
| Partition utilization | 62% | 59.0% after placement, 60.7% routed | met |
| Channels between partitions | 30 um | 10, 30 and 10 um | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | partition has none; top's grid 6.0 um at global route | open (top not routed) |
| Partition layer R and C | 10% a layer | R 0.2%, C 7.7% | met |
| Partition capacitance of nets over 200 um | 10% median, 25% at the 95th percentile | 9.3%, 32.1% | open |
| Partition stage margins | 0.20, 0.15, 0.10 ns | 0.484, 0.373, 0.053 ns lost | open |
| Partition layout | SIGNOFF PASS | 28 checks pass, mutants open (`SIGNOFF OPEN`) | open (mutants) |
| Partition setup and hold, all modes and corners, extracted | 0 ns | setup +0.746 ns, hold +0.023 ns | met |
| Partition scan chains | every chain shifts | 4 chains pass the scan shift simulation of the routed netlist | met |
| Top placement | 6.666 ns | WNS +0.38 ns | met |
| Top clock tree | 6.666 ns, hold met | WNS +0.30 ns, hold +0.11 ns at the slow corner | met |
| Top global route | 6.666 ns, no overflow | WNS -2.27 ns, hold -0.28 ns, 11% of the die over capacity, up to 445% | open |
| Top detailed routing, GDS, sign-off | SIGNOFF PASS | not started | open |
| Flat timing of both levels, all modes and corners | 0 ns | provisional top from global route: setup -2.27 ns, hold -0.67 ns | open |
| Clock tree over both levels, slow corner with OCV | insertion 5.1 ns, skew 0.8 ns | provisional top: 3.56 ns, 1.54 ns | open |
| Last netlist against the RTL | equivalent | partition routed and top at global route equivalent (run record Equivalence) | met so far |

What is open:

- The factor engine works through a tone with one CORDIC pipeline on a four-row register
  matrix, in 308 cycles against the plan's 64, because four CORDIC pipelines did not fit the
  partition's area (run records Factor engine and Partition area). A refresh of all 32 tones
  takes about 9,900 cycles, over four pilot spacings, so a tone's factors may come from a
  channel state up to six pilot symbols old.
- The top's logic region holds about 80% cells against the plan's 62%, and global routing
  leaves about a tenth of the die over capacity, mostly where wires cross its SRAM rows (run
  record Top clock tree). The top is timed against the routed partition's views of the slow
  corner; its hold repair does not yet use the fast views. The top places no port buffers yet,
  since they overflowed its result merge strip, and sign-off will ask for them. Detailed
  routing of the top was not started.
- Mutants: both levels stay under 26 of 30. The survivors change nothing a pin shows under the
  specified operation, or, for the partition's early first beat, only a latency that stays
  within the bound; the reasons are in `signoff/pending` and the run record Bench closure.
- At `PIPES = 3` (and 2) the detect engines' factor reads meet on the single-port banks, so the
  partition's own workload fails there. `PIPES = 1` is the design's setting.
- Flat timing of both levels and the insertion-delay and skew script have run only on a
  provisional top from global routing. They fail there: hold out of the partitions at -0.38 ns
  (fast corner), and 1.54 ns of skew against 0.8 ns with 3.56 ns of insertion (run record Flat
  timing).
- The partition's global-route capacitance of long nets misses its 95th-percentile bound, and
  the placement and clock tree margins do not cover the slack that the factor matrix registers
  lose to their routes (run record Layout checks). The top's TopMetal2, RC and margin checks
  wait for its detailed route.
- Not run yet: the sign-off command at the top, and RTL freeze.
- Every item is listed in `signoff/pending`, and CI counts those as open.

The design needs the `signoff` command for sign-off. The tools used for each step and their
versions are listed in `tools/README.rst`.

Build a level with `make synth|floorplan|place|check|cts|groute|route|final LEVEL=detect_partition`,
the partition's views of each corner with `make views`, its whole sign-off with `make signoff
LEVEL=detect_partition`, and the top with `LEVEL=bullace_mrx`
after `make abstract ABSTRACT_STAGE=floorplan` (or `ABSTRACT_STAGE=route` for the routed views
and GDS). The scan shift simulation of a routed netlist is `tools/scan_shift.sh`. Flat timing
of both levels is `make flat-timing` and the clock tree's insertion delay and skew `make
clock-check`, both on each level's `final/final.v` and `final/final.spef` unless `TOP_NETLIST`,
`TOP_SPEF`, `PARTITION_NETLIST` or `PARTITION_SPEF` name others; their reports go to
`build/flat/`. `make checks
LEVEL=...` runs the project's layout checks on what the build holds (floorplan limits, TopMetal2
spacing, layer RC correlation and stage margins, each also as `make check-NAME`) and writes
their reports to `build/LEVEL/checks/`. `make equiv LEVEL=...` checks the last netlist of a
level's flow against its RTL. Stages are
redone when the content of their inputs changes. CI is `.ci/run`.
