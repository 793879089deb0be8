# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real
FFT, a corner-turn buffer and four hardened detection partitions (`detect_partition`) that
estimate the channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM
layers by successive cancellation, at 150 MHz on IHP SG13G2. The specification, interface,
integration notes and design review are in `doc/`, the runs and their records in `runs/`.

![detect_partition after detailed routing](doc/detect_partition_routed.png)

![bullace_mrx after detailed routing and the ECO stage](doc/bullace_mrx_routed.png)

The pictures are written by `make routed-picture-detect_partition` and `make
routed-picture-bullace_mrx` and copied to `doc/`.

Nothing is signed off. Both levels are routed at full size with no router or antenna
violation, their GDS is merged, and the sign-off command has run whole on each. The partition
passes every check but the mutant count (`SIGNOFF OPEN`). The top fails seven checks
(`SIGNOFF FAIL`), each listed below and in `signoff/pending` with its figure. The RTL is frozen
(run record RTL freeze).

Where the figures come from:

- Partition: the whole sign-off run of `make signoff` at commit `7af6490` (`runs/signoff.csv`),
  whose layout later commits rebuild unchanged; its layout checks from the same run.
- Top: the whole sign-off run of `make signoff` at commit `7af6490` (`runs/signoff.csv`), with
  its layout checks, flat timing and clock tree check.
- Top at the current commit: the ECO stage changed at commit `f2a47ea`, and `signoff run
  --only` judged that layout's placement, structure, crossings, antennas, routing, electrical
  limits, slack and clocks. The other checks' figures are from the whole run.
- Benches, mutants and coverage: the same whole runs, with the benches of the current commit.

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
| Coverage, lines and branches | 90% | both levels pass; top branches 1,038 of 1,042 with the unreachable twiddle ROM entries excluded, 88.7% without | closed |
| Early constraint checks | PASS | both levels | closed |
| Partition at PIPES = 1 and 3, own workload | BENCH PASS | 1 passes, 3 fails (1,014 errors) | open |
| Partition utilization | 62% | 59.0% after placement | met |
| Channels between partitions | 30 um | 10, 30 and 10 um | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | partition has none; top 6.0 um at closest (the rings) | met |
| Layer R and C against extraction | 10% a layer | partition R 0.2%, C 7.7%; top C Metal2 +25%, Metal4 +21%, Metal5 -25% | open (top) |
| Capacitance of nets over 200 um | 10% median, 25% at the 95th percentile | partition 9.3%, 32.1%; top 13.9%, 55.7% | open |
| Stage margins | cover 99% of the worst 1,000 endpoints | partition 0.484, 0.373 and 0.053 ns lost against 0.20, 0.15 and 0.10; top 3.31, 1.11 and 0.27 ns | open |
| Partition layout | SIGNOFF PASS | 27 checks pass, mutants open (`SIGNOFF OPEN`) | open (mutants) |
| Partition setup and hold, all modes and corners, extracted | 0 ns | setup +0.458 ns, hold +0.015 ns | met |
| Scan chains | every chain shifts | partition 4 chains, top 20 chains through the four partitions, in the scan shift simulation of the routed netlists | met |
| Top global route | no overflow | 0.2% of the die over capacity, up to 117%; setup -0.40 ns | open |
| Top detailed routing | no router or antenna violation | none | met |
| Top setup and hold, all modes and corners, extracted | 0 ns | setup -0.012 ns (one endpoint), function-mode hold met, shift-mode hold -0.217 ns | open |
| Top electrical limits | none over | 3 pins over the slew limit by up to 0.13 ns; 44 AXI ports without a buffer | open |
| Top layout | SIGNOFF PASS | whole run at commit `7af6490`: 21 checks pass; gatesim, drc, lvs, slack, clocks, electrical and levels fail, mutants open (`SIGNOFF FAIL`) | open |
| Flat timing of both levels, all modes and corners | 0 ns | func: setup +0.03 ns, hold +0.022 ns (slow), -0.026 ns (fast); shift hold -0.263 ns | open |
| Clock tree over both levels, slow corner with OCV | insertion 5.1 ns, skew 0.8 ns | 3.15 ns, 1.10 ns | open (skew) |
| Last netlist against the RTL | equivalent | both levels' routed netlists after the ECO stage | met |
| Power on the sustained workload, typical corner | none set | 294.9 mW: the top's logic and SRAMs 125.4 mW, each partition 42.4 mW (`signoff run --only power,ir` at `60683fb`) | measured |

What is open:

- The factor engine works through a tone with one CORDIC pipeline on a four-row register
  matrix, in 308 cycles against the plan's 64, because four CORDIC pipelines did not fit the
  partition's area (run records Factor engine and Partition area). A refresh of all 32 tones
  takes about 9,900 cycles, over four pilot spacings, so a tone's factors may come from a
  channel state up to six pilot symbols old.
- The top misses sign-off on one setup endpoint in the result merge (-0.012 ns), on shift-mode
  hold at the AXI inputs (-0.217 ns, which the layout's repair under the function-mode
  constraints does not see), on three slew limits, on port buffers at 44 AXI ports, on the
  port skew of the result port and of the AXI clock divider in shift mode, and on the inside of
  the partition in LVS, which it accepts only from a partition run that passes whole.
- DRC of the top flags 15,360 shapes of the partitions' Metal1 pin layer as off the 5 nm grid,
  3,840 in each instance, though the partition's own run passes the same deck; the top's own
  logic has none and the other decks report nothing. The top's levels check finds no partition
  run that judged its GDS. Neither cause is found yet.
- Gate-level simulation of the top fails every run from all-ones and random starts: the result
  merge takes the core reset through two registers of its own, so `result_valid` is cleared on
  the fourth edge after `rst_n` falls, where the interface specification clears the core on the
  second. The RTL benches start from cleared registers and pass.
- Clock skew over both levels is 1.10 ns against 0.8 ns. The partitions' SRAM clock pins now
  arrive with their registers, but the result merge's registers, 2.4 mm from the clock pin
  beyond the partitions, arrive up to 0.8 ns after the top's mean, which also fails the port
  skew of the result port (run record Flat timing).
- Flat timing misses hold in shift mode on the AXI inputs (-0.26 ns), which the layout's
  repair, under the function-mode constraints, does not see, and by 0.026 ns at the fast corner.
- The top's logic region holds 70.5% cells against the plan's 62%. With the SRAMs on their side
  it routes clean, but the layer and long-net capacitance before routing differ from
  extraction more than the correlation bounds allow, and the stage margins do not cover the
  slack lost to routing (run records Top routing and Layout checks).
- No lockup latch is inserted where a chain changes clock branch; shift hold is repaired on
  every hop instead. The top places no port buffers, and sign-off asks for them on 44 ports.
- Mutants: both levels stay under 26 of 30. The survivors change nothing a pin shows under the
  specified operation, or, for the partition's early first beat, only a latency that stays
  within the bound; the reasons are in `signoff/pending` and the run record Bench closure.
- At `PIPES = 3` (and 2) the detect engines' factor reads meet on the single-port banks, so the
  partition's own workload fails there. `PIPES = 1` is the design's setting.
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
