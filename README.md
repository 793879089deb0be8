# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real
FFT, a corner-turn buffer and four hardened detection partitions (`detect_partition`) that
estimate the channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM
layers by successive cancellation, at 150 MHz on IHP SG13G2. The specification, interface,
integration notes and design review are in `doc/`, the runs and their records in `runs/`.

![detect_partition after detailed routing](doc/detect_partition_routed.png)

![bullace_mrx after detailed routing and the ECO stage](doc/bullace_mrx_routed.png)

The pictures are written by `make routed-picture-detect_partition` and `make
routed-picture-bullace_mrx` from the build of the sign-off run below and copied to `doc/`.

## Status

Bullace-MRX is not signed off. The partition `detect_partition` is signed off: its sign-off run
says `SIGNOFF PASS`, and so does its release run (`signoff run --release`). The top `bullace_mrx`
passes every sign-off check but the mutant count, 25 of 30 against 26, so its run says `SIGNOFF
OPEN` and its release run fails on that check. No better test has been found that can close the
count with this RTL. The hand-off goes on from the routed databases of the sign-off run below.

Every figure below comes from the sign-off run of the merge strip and lockup layouts (run record
Sign-off of the merge strip and lockup layouts): `make signoff` from a clean checkout of commit
`22713cc`, then `make release` and `make handoff` on that build. The figures of the benches at two
and three pipes come from CI. Release 1.0 (commit `d5c179f`, run record Release run) was the build
before it, without lockup latches.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Partition sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks; release run `SIGNOFF PASS`, 30 checks | closed |
| Top sign-off | SIGNOFF PASS | `SIGNOFF OPEN`, 29 checks pass, mutants open; release run fails on mutants, 30 checks pass | open |
| Partition bench | BENCH PASS | 12 of 12 runs | closed |
| Top bench | BENCH PASS | 12 of 12 runs | closed |
| Detection latency | 40 cycles | 36 | met |
| Tone rate | 18 cycles | 15 | met |
| Symbol rate | 576 cycles | 575 | met |
| Factor rate | 64 cycles per pipe | 60 cycles; a refresh of 32 tones in 2,043 cycles (engine unit bench) | met |
| Partition at PIPES = 1, 2 and 3, own workload | BENCH PASS | 11 of 11 runs at each (CI) | closed |
| Partition mutants | 26 of 30, 14 of 20 in control | 26 of 30, control 16 of 20 | met |
| Top mutants | 26 of 30, 14 of 20 in control | 25 of 30 (1 more proved equivalent), control 15 of 20 | open |
| Coverage, lines and branches | 90% | both levels pass; top branches with the unreachable twiddle ROM entries excluded | met |
| Gate-level simulation from every start state | BENCH PASS | both levels, synthesized and routed netlists | met |
| Partition utilization | 62% | 89.6% after placement | open |
| Top region utilization | 62% | 68.9% after placement | open |
| Channels between partitions | 30 um | 10, 30 and 10 um | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met at both levels | met |
| Layer R and C against extraction | 10% a layer | partition within 8.4%; top Metal3 +11.9% and Metal4 -10.5%, the rest within 4.8% | open |
| Capacitance of nets over 200 um | 10% median, 25% at the 95th percentile | partition 9.5% and 31.3%; top 9.9% and 30.1% | open |
| Stage margins | cover 99% of the worst 1,000 endpoints | partition 0.330, 0.240 and 0.129 ns lost against 0.20, 0.45 and 0.25 ns; top 2.798, 0.942 and 0.636 ns against 0.20, 0.15 and 0.10 ns | open |
| Stage setup slack in the flow | 0 ns | met at every stage of both levels (top +0.08, +0.10, +0.40, +0.40 and +0.24 ns from placement to the ECO stage) | met |
| Top global route | no overflow | no gcell edge short of tracks and no congestion warning from the router (325 edges short in release 1.0); 6,711 tracks over the capacity that the layer adjustments leave for pin access, on 2,712 gcell edges; detailed routing clean | met |
| Detailed routing | no router or antenna violation | none at either level | met |
| Setup and hold, all modes and corners, extracted | 0 ns | partition +0.415 and +0.062 ns; top +0.364 and +0.098 ns | met |
| Electrical limits and port buffers | none over, a buffer at every port | none over at either level | met |
| DRC and LVS | no marker, every net and device | both levels, the top taking the partition's GDS as checked by its own run | met |
| Scan chains | every chain shifts | partition 4 chains, top 20 chains through the four partitions, in the scan shift simulation of the routed netlists; lockup latches where a chain changes clock branch (9 in a partition, 27 at the top) | met |
| Clock tree over both levels, slow corner with OCV | insertion 5.1 ns, skew 0.8 ns | 2.846 ns, 0.530 ns | met |
| Port skew at the port registers | 0.5 ns | at most 0.120 ns, every corner and mode | met |
| Flat timing of both levels, all modes and corners | 0 ns | setup +0.270 ns, hold +0.077 ns | met |
| Last netlist against the RTL | equivalent | both levels' routed netlists after the ECO stage | met |
| Power on the sustained workload, typical corner | none set | 402.3 mW, of which 280.4 mW in the four partitions (70.11 mW each on its real-time run) | measured |
| Static IR drop | 1.5% at each level | top 0.165% VDD, 0.185% VSS; partition 0.118% VDD, 0.081% VSS | met |

The open items are listed below. Each but the last three has a row in `signoff/pending`, which CI counts as open.

- Top mutants: 25 of 30 caught against 26. Cases written after tracing the survivors raised the
  count from 23 to 25. Of the five left, four cannot change an output for any legal input and
  the fifth changed none in any run on a copy of the RTL that carries it (run record Bench
  closure). 25 is the best figure with this RTL, and the top's release fails on it alone.
- The factor engine of four column units (specification, Factor engine) factors a tone every 60
  cycles, but any engine of this arithmetic at that rate needs about 276,600 um2, so the
  partition holds 89.6% cells against 62% (run record Factor engine rate). It routes clean and
  meets timing at that density.
- The top's logic region holds 68.9% cells after placement against the plan's 62%. Its cells take
  751,771 um2, 4,032 of its registers being the FFT's register delay lines, in an outline fixed at
  RTL freeze. Scan segments of plain shift registers, smaller merge queues and high-effort
  synthesis brought it down from 79.8% (run records Top placement and Top routing).
- The capacitance of nets over 200 um before routing differs from extraction by more than the
  25% bound at the 95th percentile at both levels, from the neighbours of single long wires that
  no estimate on the global routes sees, and the top's Metal3 and Metal4 values are 11.9% and
  10.5% off after the layout moved under its own fit (run record Layer RC correlation).
- The stage margins do not cover the slack lost to routing at the partition's placement and at
  every stage of the top, whose losses lie at the core reset's recovery and the corner turn's
  partition links. Margins of the measured size made the top's final setup negative.
- The top's global routing leaves no gcell edge short of tracks, but 6,711 tracks over the capacity
  that the layer adjustments leave for pin access, in the middle of the result merge's strip, where
  the turn's muxes take two words from each side, and beside the corner turn's SRAM columns. Fences
  by partition queue, cells moved off the partitions before repair and repeaters through the channel
  halved it (run record Top routing); detailed routing ends clean.
- Most lockup latches are clocked from a leaf next to their launching register's rather than from
  the same leaf (none of 9 in a partition, and 2 of 31 at the top in the layout of run record Scan
  lockup latches). Shift-mode hold is timed by sign-off and met at every corner.
- At two and three pipes the factor word queues (8 and 16 words) are sized by simulation, not by
  a bound (run record Pipes per partition).

The design needs the `signoff` command for sign-off. The tools used for each step and their
versions are listed in `tools/README.rst`.

## Building

Build a level with `make synth|floorplan|place|check|cts|groute|route|eco|final
LEVEL=detect_partition` (or `LEVEL=bullace_mrx`, which reads the routed partition's views and
GDS, or the views of an earlier partition stage with `ABSTRACT_STAGE=floorplan`), and the
partition's views of each corner with `make views`. `make signoff` rebuilds both levels from a
clean checkout to GDS and runs, for each, the scan shift simulation, the layout checks, flat
timing and the clock tree check (at the top) and the sign-off command, whole; `make
signoff-detect_partition` and `make signoff-bullace_mrx` do one level. After it, `make release` runs the sign-off command with
the release bars at both levels into `build/release/LEVEL`. The scan shift simulation of a routed
netlist is `tools/scan_shift.sh`. Flat timing of both levels is `make flat-timing` and the clock tree's insertion delay and skew `make
clock-check`, both on each level's `final/final.v` and `final/final.spef` unless `TOP_NETLIST`,
`TOP_SPEF`, `PARTITION_NETLIST` or `PARTITION_SPEF` name others; their reports go to
`build/flat/`. `make checks LEVEL=...` runs the project's layout checks on what the build holds (floorplan limits, TopMetal2
spacing, layer RC correlation and stage margins, each also as `make check-NAME`) and writes
their reports to `build/LEVEL/checks/`. Beside each stage's margin report, the margin check writes a
table of every reference endpoint with its worst path at the stage and after routing, split into
launch clock, capture clock, data delay and check offset, and `make margin-ranking` ranks those
tables of both levels by class of endpoint. `make equiv LEVEL=...` checks the last netlist of a
level's flow against its RTL. `make correlation` prints the layer RC and stage margin figures of
both levels from their check reports, and `make long-nets LEVEL=...` counts the nets over 200 um
after placement and global routing. Stages are redone when the content of their inputs changes. CI is `.ci/run`.

`make handoff` writes the views that chip integration reads into `build/handoff/LEVEL` for both
levels (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF at the
min, typ and max extraction corners, the SDC of each mode and a manifest) and reads each of them
back once, in layout and in timing. `make handoff-detect_partition`, `make handoff-bullace_mrx`
and `make handoff-cells` (the cell lists against the kit) do one part each. The integration
notes describe the views.
