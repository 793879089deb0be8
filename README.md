# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real
FFT, a corner-turn buffer and four hardened detection partitions (`detect_partition`) that
estimate the channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM
layers by successive cancellation, at 150 MHz on IHP SG13G2. The specification, interface,
integration notes and design review are in `doc/`, the runs and their records in `runs/`.

![detect_partition after detailed routing](doc/detect_partition_routed.png)

![bullace_mrx after detailed routing and the ECO stage](doc/bullace_mrx_routed.png)

The pictures are written by `make routed-picture-detect_partition` and `make
routed-picture-bullace_mrx` and copied to `doc/`, the partition's from the build of commit
`6e33367` (run record Partition floorplan) and the top's from the build of commit `bf9097f`.

Nothing is signed off. Both levels are routed at full size with no router or antenna violation
and meet setup and hold in every mode at every corner on sign-off's extraction. The partition
passes every sign-off check but the mutant count, and the top every check but the mutant count
and the levels check, which waits on a partition run that says PASS (`SIGNOFF OPEN` at both
levels). The factor engine now factors a tone every 60 cycles, which the partition holds at
90.5% of its rows against the 62% target.

Where the figures come from:

- Both levels: the whole sign-off run of `make signoff` from a clean checkout of commit
  `031c35f` (`runs/signoff.csv`, run record Whole sign-off run), with its layout checks, flat
  timing and clock tree check, and the top's mutants.
- Later commits change the partition's RTL for two and three pipes (run record Pipes per
  partition), which at one pipe removes 284 cells. On the build of commit `bf9097f`, `signoff
  run --only` passed the partition's design, bench, coverage, gate-level, slack, electrical and
  clock checks, and gave the partition's mutant figures, and passed the top's design, bench,
  coverage, slack, electrical and clock checks. `.ci/run` on a clean checkout of that commit
  passed 39 steps and failed the two that `signoff/pending` now lists.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Partition bench | BENCH PASS | 14 of 14 runs | closed |
| Top bench | BENCH PASS | 15 of 15 runs | closed |
| Detection latency | 40 cycles | 36 | met |
| Tone rate | 18 cycles | 15 | met |
| Symbol rate | 576 cycles | 575 | met |
| Factor rate | 64 cycles per pipe | 60 cycles; a refresh of 32 tones in 2,043 cycles (engine unit bench) | met |
| Partition at PIPES = 1, 2 and 3, own workload | BENCH PASS | 10 of 10 runs at each | closed |
| Partition mutants | 26 of 30, 14 of 20 in control | 25 of 30 (1 more proved equivalent), control 16 of 20 | open |
| Top mutants | 26 of 30, 14 of 20 in control | 25 of 30 (1 more proved equivalent), control 15 of 20 | open |
| Coverage, lines and branches | 90% | both levels pass; top branches with the unreachable twiddle ROM entries excluded | closed |
| Gate-level simulation from every start state | BENCH PASS | both levels, synthesized and routed netlists | closed |
| Early constraint checks | PASS | both levels | closed |
| Partition utilization | 62% | 90.5% after placement (698,673 um2 over 772,052 um2 of rows) | open |
| Top region utilization | 62% | 71.3% after placement | open |
| Channels between partitions | 30 um | 10, 30 and 10 um | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met at both levels | met |
| Layer R and C against extraction | 10% a layer | partition Metal4 -11.7%; top Metal2 to Metal5 -10.5% to -21.2% | open |
| Capacitance of nets over 200 um | 10% median, 25% at the 95th percentile | partition 95th 29.1%; top 95th 73.2% | open |
| Stage margins | cover 99% of the worst 1,000 endpoints | partition 0.589, 0.578 and 0.214 ns lost against 0.20, 0.15 and 0.10; top 2.215, 0.893 and 0.635 ns | open |
| Partition layout | SIGNOFF PASS | 28 checks pass, mutants open (`SIGNOFF OPEN`) | open (mutants) |
| Partition setup and hold, all modes and corners, extracted | 0 ns | setup +0.337 ns, hold +0.052 ns | met |
| Scan chains | every chain shifts | partition 4 chains, top 20 chains through the four partitions, in the scan shift simulation of the routed netlists | met |
| Top global route | no overflow | 0.3% of the die over capacity, up to 122%; setup met | open |
| Top placement setup | 0 ns | -0.67 ns on the core reset's recovery at the partition links, met from the clock tree on | open |
| Top detailed routing | no router or antenna violation | none | met |
| Top setup and hold, all modes and corners, extracted | 0 ns | setup +0.402 ns, hold +0.062 ns | met |
| Top electrical limits and port buffers | none over, a buffer at every port | none over | met |
| Top DRC and LVS | no marker, every net and device | DRC without a marker, LVS 11 of 11, the partition's GDS taken as checked by its own run | met |
| Top layout | SIGNOFF PASS | 28 checks pass; mutants and levels open (`SIGNOFF OPEN`) | open |
| Clock tree over both levels, slow corner with OCV | insertion 5.1 ns, skew 0.8 ns | 2.97 ns, 0.698 ns | met |
| Port skew at the port registers | 0.5 ns (1.2 ns for the AXI divider in shift mode) | met at every corner and mode | met |
| Flat timing of both levels, all modes and corners | 0 ns | met but shift hold at the fast corner, -0.064 ns at the `axi_aclk` output | open |
| Last netlist against the RTL | equivalent | both levels' routed netlists after the ECO stage | met |
| Power on the sustained workload, typical corner | none set | 402.6 mW, of which 293.8 mW in the four partitions; the partition on its real-time run 69.7 mW; static IR drop 0.21% at the top, 0.08% in the partition | measured |

What is open:

- The factor engine of four column units (specification, Factor engine) factors a tone every 60
  cycles, but any engine of this arithmetic at that rate needs about 276,600 um2, so the
  partition holds 90.5% cells against 62% (run record Factor engine rate). It routes clean and
  meets timing at that density. The top's logic region holds 71.3% against the plan's 62%.
- Mutants: both levels stay at 25 of 30 against 26. The survivors change no output in any
  cycle of any run; the reasons are in `signoff/pending` and the run record Bench closure.
  The top's levels check waits on a partition run that says PASS, which the mutants hold back.
- The layer and long-net capacitance before routing differ from extraction more than the
  correlation bounds allow at both levels, and the stage margins do not cover the slack lost to
  routing (run records Layer RC correlation and Layout checks). Placement times ideal clocks and
  an unbuffered core reset, which also leaves the top's placement 0.67 ns short on the reset's
  recovery at the partition links.
- The top's global routing leaves 0.3% of the die over capacity beside the corner turn's second
  SRAM column; detailed routing ends clean.
- Flat timing misses hold in shift mode at the fast corner by 0.064 ns at the `axi_aclk`
  output, whose budget the flat session counts from the mean arrival over both levels'
  registers; sign-off, which counts from the top's own, passes it.
- No lockup latch is inserted where a chain changes clock branch; shift hold is repaired on
  every hop instead.
- At two and three pipes the factor word queues (8 and 16 words) are sized by simulation, not by
  a bound (run record Pipes per partition).
- Every item is listed in `signoff/pending`, and CI counts those as open.

The design needs the `signoff` command for sign-off. The tools used for each step and their
versions are listed in `tools/README.rst`.

Build a level with `make synth|floorplan|place|check|cts|groute|route|eco|final
LEVEL=detect_partition` (or `LEVEL=bullace_mrx`, which reads the routed partition's views and
GDS, or the views of an earlier partition stage with `ABSTRACT_STAGE=floorplan`), and the
partition's views of each corner with `make views`. `make signoff` rebuilds both levels from a
clean checkout to GDS and runs, for each, the scan shift simulation, the layout checks, flat
timing and the clock tree check (at the top) and the sign-off command, whole; `make
signoff-detect_partition` and `make signoff-bullace_mrx` do one level. The scan shift simulation of a routed netlist is `tools/scan_shift.sh`. Flat timing
of both levels is `make flat-timing` and the clock tree's insertion delay and skew `make
clock-check`, both on each level's `final/final.v` and `final/final.spef` unless `TOP_NETLIST`,
`TOP_SPEF`, `PARTITION_NETLIST` or `PARTITION_SPEF` name others; their reports go to
`build/flat/`. `make checks
LEVEL=...` runs the project's layout checks on what the build holds (floorplan limits, TopMetal2
spacing, layer RC correlation and stage margins, each also as `make check-NAME`) and writes
their reports to `build/LEVEL/checks/`. `make equiv LEVEL=...` checks the last netlist of a
level's flow against its RTL. Stages are
redone when the content of their inputs changes. CI is `.ci/run`.

`make handoff` writes the views that chip integration reads into `build/handoff/LEVEL` for both
levels (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF at the
min, typ and max extraction corners, the SDC of each mode and a manifest) and reads each of them
back once, in layout and in timing. `make handoff-detect_partition`, `make handoff-bullace_mrx`
and `make handoff-cells` (the cell lists against the kit) do one part each. The integration
notes describe the views.
