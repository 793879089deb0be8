# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real FFT, a
corner-turn buffer and four hardened detection partitions (`detect_partition`) that estimate the
channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM layers by
successive cancellation, at 150 MHz on IHP SG13G2. It is released at revision 0x02, whose drop and
resynchronisation counters take counts out by a write: the change is an ECO on the routed top of
release 1.1, the level `bullace_mrx_eco1`, with the release 1.1 sources left as they were and the
changes as patches in `eco/`. Release 1.3 keeps release 1.2's layouts and GDS and changes the
partition's RTL only where `PIPES` is 2 or 3, which the delivered partition is not; it also restores
three checks and corrects the documents (run record Release 1.3). The specification, interface,
integration notes and design review are in `doc/`, the runs and their records in `runs/`.

![detect_partition after detailed routing](doc/detect_partition_routed.png)

![bullace_mrx at revision 0x02, after the ECO on the routed top](doc/bullace_mrx_eco1_routed.png)

The partition's picture is written by `make routed-picture-detect_partition`, the top's by
`flow/common/picture.tcl` from the ECO level's `eco.def`. Both pictures as written from the
release 1.3 build (commit `20c7310`) are byte for byte the committed ones.

## Status

Bullace-MRX is not signed off. The partition `detect_partition` is signed off: its sign-off run
says `SIGNOFF PASS`, and so does its release run (`signoff run --release`). The released top, the
ECO level `bullace_mrx_eco1`, passes every sign-off check but two, which stand as open items: the
mutant count, 25 of 30 against 26 with the release 1.1 top's own survivors, and its own goal of
setup within 2% of release 1.1, where it reaches +0.259 ns against +0.268 ns on release 1.1's own
path from the AXI reset port to its synchronizer. Its frozen check confirms that the placement,
pins, outline and clock tree of release 1.1 are kept, with 20 swept gates and four new clock
sinks named. The base top of release 1.1, which make still rebuilds with its recorded figures,
stays `SIGNOFF OPEN` on its mutant count. The project's own layout checks still miss the stage
margins at both levels, the top's layer RC correlation, both utilization targets and the top's
global-route overflow, all as in release 1.1, and a partition takes a data tone every 17 cycles
with one pipe and 8.5 with two, where the requirements ask for 16 cycles a pipe. At two and three
pipes the factor word queues and the factor engines' records now have derived bounds
(specification, Factor word bounds), and no factor word is lost.

Every figure below comes from release 1.3 (run record Release 1.3): `make signoff`, then `make
release` and `make handoff`, on a clean checkout of commit `20c7310` with an empty build folder and
no file of the checkout changed between them. It rebuilt release 1.1's levels and the ECO with
release 1.2's figures. The top's rows give the ECO level, the released top. The figures of the
benches at two and three pipes come from the pipes runs of CI on the same commit. The column
"Release 1.1" gives the release 1.1 figure where one moved; the partition and every stage before
the top's routing are those of release 1.1. Later commits change only documents, run records and
one comment in the case generator, whose generated cases are unchanged; the scratch figures named
in the open items come from the partition RTL of those commits, which is that of `20c7310`.

| Target | Limit | Measured | Release 1.1 | Status |
| --- | --- | --- | --- | --- |
| Partition sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks; release run `SIGNOFF PASS`, 30 checks | | closed |
| Top sign-off, level `bullace_mrx_eco1` | SIGNOFF PASS | `SIGNOFF OPEN`, 29 checks pass, mutants and the setup goal open; release run fails on those two alone | `SIGNOFF OPEN` on mutants alone | open |
| ECO frozen items | placement, pins, pin order, outline and clock tree of release 1.1 | kept; 20 swept cells and 4 new clock sinks named | | met |
| ECO start cells moved but not resized, cells added | 0, at most 800 | 0 (none resized); 654 added, 20 removed, 1,141 nets routed again | | met |
| ECO setup held | within 2% of release 1.1 (+0.268 ns) | +0.259 ns, on release 1.1's own AXI reset path whose last net the ECO's routing slowed | +0.274 ns | open |
| Partition bench | BENCH PASS | 12 of 12 runs | | closed |
| Top bench | BENCH PASS | 12 of 12 runs | | closed |
| Detection latency | 40 cycles | 36 | | met |
| Tone rate | 18 cycles | 15 | | met |
| Symbol rate | 576 cycles | 575 | | met |
| Factor rate | 64 cycles per pipe | 60 cycles; a refresh of 32 tones in 2,043 cycles (engine unit bench) | | met |
| Data tone rate, back to back with `result_ready` high | 16 cycles a pipe; 8 with two or three pipes | 17.00, 8.50 and 8.00 cycles (pipes runs of the workload, CI step `rate-detect_partition`) | | open |
| Partition at PIPES = 1, 2 and 3, own workload | BENCH PASS | 13 of 13 runs at each, with the factor word cases `factorwords` and `factorpaced` (CI) | | closed |
| Factor words at every PIPES | none lost | derived bounds of 3 of 3 words a queue at one pipe and 31 of 32 at two or three, and of four tones in an engine's record (specification, Factor word bounds); the factor word cases pass at 1, 2 and 3 pipes | | met |
| Partition mutants | 26 of 30, 14 of 20 in control | 27 of 30 (2 more proved equivalent), control 16 of 20 | | met |
| Top mutants | 26 of 30, 14 of 20 in control | 25 of 30 (1 more proved equivalent), control 15 of 20, the release 1.1 survivors; the drawn mutants in the changed RTL caught | | open |
| Coverage, lines and branches | 90% | both levels pass; top branches with the unreachable twiddle ROM entries excluded | | met |
| Gate-level simulation from every start state | BENCH PASS | both levels, synthesized and routed netlists | | met |
| Control outputs after reset, four-state simulation | none unknown | none in the RTL of release 1.1 or in the patched RTL of revision 0x02, where the drop and resynchronisation counters are unknown from the first core reset until the next one after the AXI reset, and reach `axi_rdata` alone (`make reset-x`, also in CI) | | met |
| Partition utilization | 62% | 89.3% after placement | | open |
| Top region utilization | 62% | 72.7% after placement | | open |
| Channels between partitions | 30 um | 10, 30 and 10 um | | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met at both levels | | met |
| Layer R and C against extraction | 10% a layer | partition within 5.3%; top Metal3 +12.2%, Metal4 -10.4%, the rest within 6.6% | | open |
| Capacitance of nets over 200 um | 10% median, 25% at the 95th percentile | partition 5.1% and 14.1%; top 9.8% and 30.6% | | open |
| Stage margins | cover 99% of the worst 1,000 endpoints | partition 0.325, 0.270 and 0.119 ns lost against 0.20, 0.45 and 0.25 ns; top 0.898, 0.645 and 0.546 ns against 0.20, 0.15 and 0.10 ns | | open |
| Stage setup slack in the flow | 0 ns | met at every stage of both levels (top +0.02, +0.21, +0.17, +0.33 and +0.17 ns from placement to the ECO stage) | | met |
| Top global route | no overflow | 1% of the die over what detailed routing can fill, up to 163% in the result merge's middle fence, with 1,528 tracks over 115% and 148 gcell edges short of free tracks, and the router's congestion warning; detailed routing clean | | open |
| Detailed routing | no router or antenna violation | none at either level | | met |
| Setup and hold, all modes and corners, extracted | 0 ns | partition +0.426 and +0.082 ns; top +0.259 and +0.099 ns | top +0.274 and +0.099 ns | met |
| Electrical limits and port buffers | none over, a buffer at every port | none over at either level | | met |
| DRC and LVS | no marker, every net and device | both levels, the top taking the partition's GDS as checked by its own run | | met |
| Scan chains | every chain shifts | partition 4 chains, top 20 chains through the four partitions with the four new write registers, in the scan shift simulation of the routed netlists; lockup latches where a chain changes clock branch (9 in a partition, 25 at the top) | | met |
| Clock tree over both levels, slow corner with OCV | insertion 5.1 ns, skew 0.8 ns | 2.789 ns, 0.488 ns, the latest sink a new write register | 2.770 ns, 0.470 ns | met |
| Port skew at the port registers | 0.5 ns functional, 1.2 ns shift | functional mode at most 0.081 ns at the top and 0.077 ns in the partition over the three corners; shift mode at the top 0.994 ns, set by the AXI clock divider, and 0.077 ns in the partition | top shift 1.001 ns | met |
| Flat timing of both levels, all modes and corners | 0 ns | setup +0.295 ns, hold +0.090 ns | | met |
| Last netlist against the RTL | equivalent | the partition's and the ECO's routed netlists, the ECO's against the patched RTL | | met |
| Power on the sustained workload, typical corner | none set | 402.5 mW, of which 278.6 mW in the four partitions (69.66 mW each on its real-time run) | 402.4 mW | measured |
| Static IR drop | 1.5% at each level | top 0.116% VDD, 0.143% VSS; partition 0.106% VDD, 0.044% VSS | | met |

Release 1.1 met the partition's layer RC correlation and took the top's stage losses after
placement and the tree down to a third and two thirds of the run before it. Holding the channel's
repeaters and clock trunk on the channel's rows brought the clock tree, the port skew, hold at both
levels, flat hold and the top's IR drop back to at least the run before it. Worse than that run,
each still within its limit, are the top's setup at sign-off (+0.274 against +0.364 ns, on the AXI
reset's path from its port to its synchronizer), the top's shift-mode port skew (1.001 against
0.899 ns, set by the AXI clock divider), its layer RC on Metal3 (+12.2% against +11.9%), its cell
area and region utilization (72.7%) with the designed repeaters, and its global routing, which ends
with the router's congestion warning in the result merge's middle fence. The top's stage loss after
global routing (0.546 ns) is below that run's 0.636 ns but above the first release 1.1 build's
0.323 ns.

The open items are listed below. Each but the last seven has a row in `signoff/pending`, which CI
counts as open.

- ECO setup goal: +0.259 ns at sign-off against +0.268 ns (release 1.1's +0.274 ns less 2%). The
  worst path is release 1.1's own, from the AXI reset port to its synchronizer, whose last net the
  ECO's routing made 0.012 ns slower. Three designs of the patch were tried (run record Release
  1.2, Attempts).
- ECO mutants: 25 of 30 against 26, the release 1.1 top's survivors in RTL that the ECO does not
  change; the drawn mutants in the changed RTL are caught.

- Top mutants: 25 of 30 caught against 26. Cases written after tracing the survivors raised the
  count from 23 to 25. Of the five left, four cannot change an output for any legal input and
  the fifth changed none in any run on a copy of the RTL that carries it (run record Bench
  closure). 25 is the best figure with this RTL, and the top's release fails on it alone.
- The factor engine of four column units (specification, Factor engine) factors a tone every 60
  cycles, but any engine of this arithmetic at that rate needs about 276,600 um2, so the
  partition holds 89.3% cells against 62% (run record Factor engine rate). It routes clean and
  meets timing at that density.
- The top's logic region holds 72.7% cells after placement against the plan's 62%, in an outline
  fixed at RTL freeze. Scan segments of plain shift registers, smaller merge queues and high-effort
  synthesis had brought it down from 79.8% to 68.9%; the repeaters on the links' shared data nets
  and the partitions' pin nets took it up again (run records Top routing and Stage margins by
  design).
- The stage margins do not cover the slack lost to routing at the partition's placement (0.325 ns
  against 0.20 ns) and at every stage of the top (0.898, 0.645 and 0.546 ns against 0.20, 0.15 and
  0.10 ns). In the partition the loss arises in the tree stage, whose buffers move the factor
  engine's placed cells by up to 40 um in a die at 89%; holding the placed cells through the tree
  took it to 0.205 ns but cost setup, skew and IR drop and is not kept. At the top the reset
  pipelines and the repairs on failing paths took out the core reset and the repairs' own losses;
  what is left lies on the port budgets, the links' shared data nets, FFT data paths and the reset
  lines after the tree. Margins of the measured loss moved the loss with them at both levels (run
  records Stage margin ranking and Stage margins by design).
- The top's Metal3 and Metal4 values are +12.2% and -10.4% off the extraction, and its nets over
  200 um 30.6% at the 95th percentile. The partition's spacing rule for long nets made the top's
  routing diverge, a refit of the top's values moved its layer assignment and left setup negative,
  and the rule on the nets over 1 mm alone reached 27.6% at the 95th percentile but took Metal4 to
  -11.6% (run record Layer RC correlation).
- The top's global routing leaves 1% of the die over what detailed routing can fill, up to 163% in
  the result merge's middle fence, and ends with the router's congestion warning, since the reset
  pipelines' lines came in; detailed routing ends clean.
- A partition takes a data tone every 17 cycles with one pipe and every 8.5 with two, against the
  requirement of 16 cycles a pipe (8 with three, the most that the bank reads allow, is met while no
  admission hold acts). A detect engine raises ready in its last step and the tone input registers
  the start that follows, so every engine spends a seventeenth cycle taking its next start. While an
  admission hold acts, at two or three pipes, tones are let in less often: 8.15 cycles a tone at
  three pipes on an input built like the factorwords case's, in a scratch run (run record Pipes per
  partition). The real-time rate of 18 cycles a tone is met.
- The top's setup at sign-off (+0.274 ns) is below the run before release 1.1 (+0.364 ns): the
  clock structure moves the AXI reset synchronizer north after placement and its last buffer then
  drives 0.35 pF; a setup margin of 0.40 ns at the ECO stage reached +0.359 ns but raised the stage
  losses (run record Stage margins by design, run 17).
- Most lockup latches are clocked from a leaf next to their launching register's rather than from
  the same leaf. Shift-mode hold is timed by sign-off and met at every corner.
- The ECO's two-cycle path from the AXI write registers to the counters rests on a premise that
  holds by construction; a bench assertion of it failed as it should on a forced change but is not
  part of the bench, since the sign-off command rejects a bench that reads inside the design.
- The review of the changed interface left seven rows open (design review, rows I1 to I10), among
  them a count that a core reset between a read and its write-back loses, which the interface
  answers only by a rule for software.
- The ECO's clock tree ends 0.019 ns later with 0.018 ns more skew than release 1.1's, at a new
  write register that the legalizer placed away from its neighbours.
- At two and three pipes the admission hold and the record rule are checked only by the pipes
  runs' result words and the RTL's assertions, with no assertion on the hold itself, and no
  layout, coverage or mutant run was made at those settings (run record Pipes per partition).
- At two and three pipes the specification bounds a refresh's completion only through the time that
  factor words wait in their queues, which its Factor word bounds limit to 3,038 cycles a word.
  That limit gives up to 36,914 cycles (three pipes) and 52,214 (two) behind a full queue, and the
  rule that a data symbol at the stream's rate uses the factors of the latest pilot symbol or the
  one before is derived at those settings only while no word waits more than 56 cycles. Scratch
  runs saw waits of up to 109 cycles with data tones at the full rate and 8 at the stream's rate
  (run record Pipes per partition).

The design needs the `signoff` command for sign-off. The tools used for each step and their
versions are listed in `tools/README.rst`.

## Building

Build a level with `make synth|floorplan|place|check|cts|groute|route|eco|final
LEVEL=detect_partition` (or `LEVEL=bullace_mrx`, which reads the routed partition's views and
GDS, or the views of an earlier partition stage with `ABSTRACT_STAGE=floorplan`), and the
partition's views of each corner with `make views`. `make signoff` rebuilds both levels from a
clean checkout to GDS and runs, for each, the scan shift simulation, the layout checks, flat
timing and the clock tree check (at the top) and the sign-off command, whole, and then the
four-state reset simulation (`make reset-x`) on the release 1.1 RTL and on the ECO level's patched
RTL; `make signoff-detect_partition` and `make signoff-bullace_mrx` do one level. After it, `make release` runs the sign-off command with
the release bars at both levels into `build/release/LEVEL`. The scan shift simulation of a routed
netlist is `tools/scan_shift.sh`. Flat timing of both levels is `make flat-timing` and the clock tree's insertion delay and skew `make
clock-check`, both on each level's `final/final.v` and `final/final.spef` unless `TOP_NETLIST`,
`TOP_SPEF`, `PARTITION_NETLIST` or `PARTITION_SPEF` name others; their reports go to
`build/flat/`. `make check LEVEL=...` holds the placed level to its floorplan and scan targets
(pin sides, routing layers, macro places and orientation, keep-outs, channels and chains), and
`make check-utilization LEVEL=...` to its utilization, which is judged apart so that its open miss
hides no other. `make checks LEVEL=...` runs the project's layout checks on what the build holds (floorplan limits, utilization, TopMetal2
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
