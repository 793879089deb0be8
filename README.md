# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real
FFT, a corner-turn buffer and four hardened detection partitions (`detect_partition`) that
estimate the channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM
layers by successive cancellation, at 150 MHz on IHP SG13G2. The specification, interface,
integration notes and design review are in `doc/`, the runs and their records in `runs/`.

![bullace_mrx after placement](doc/bullace_mrx_placed.png)

The picture is written by `make picture LEVEL=bullace_mrx` and copied to `doc/`.

Nothing is signed off. The figures below come from commit `7ad2d70`, the benches from
`signoff run --only bench` and the rest from `.ci/run` on a clean checkout of it. The top's
layout rows come from run H of the run record Top clock tree, on the partition's floorplan views.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Partition bench | BENCH PASS | 7 of 7 runs | closed |
| Top bench | BENCH PASS | 7 of 7 runs | closed |
| Detection latency | 40 cycles | 36 | met |
| Tone rate | 18 cycles | 14 | met |
| Symbol rate | 576 cycles | 575 | met |
| Partition mutants | 26 of 30, 14 of 20 in control | 23 of 30, control passes | open |
| Top mutants | 26 of 30, 14 of 20 in control | 22 of 30, control passes | open |
| Early constraint checks | PASS | both levels | closed |
| Partition at PIPES = 1 and 3, own workload | BENCH PASS | 1 passes, 3 fails (1,046 errors) | open |
| Partition utilization | 62% | 105.6% of the rows, does not place | open |
| Top placement | 6.666 ns | WNS +0.33 ns | met |
| Top clock tree | 6.666 ns, hold met | WNS +0.44 ns, hold +0.10 ns at the slow corner | met |
| Top global route | 6.666 ns, no overflow | WNS -1.33 ns, TNS -19.70 ns, 9.0% of the die over capacity | open |
| Factor rate | 64 cycles per pipe | 84 cycles | open |
| Partition clock tree, routing, GDS, views per corner | SIGNOFF PASS | not built | open |

What is open:

- The partition's cells need 804,158 um2 with padding in 761,307 um2 of rows, against a 62%
  target. Its 7,399 scan registers take 470,000 um2 alone, and 4,488 of them are in the factor
  engine (run record Partition area, in `runs/`). Without a leaner factor engine the partition
  cannot be placed, so the top is placed against the partition's floorplan views, which have no clock
  tree. The partition's clock tree, routing, GDS and hand-off views, and every layout check of
  the sign-off command, are therefore not built.
- The top reaches global routing with 9.0% of the die over capacity, mostly where wires
  cross the SRAM rows of its logic region, which holds about 80% cells before repair
  against the plan's 62% (run record Top clock tree, in `runs/`). Detailed routing was not
  started.
- Mutants: 23 of 30 are caught at the partition and 22 of 30 at the top, against 26. Seven
  survive the partition bench. Four change nothing that a partition pin shows
  under the specified operation (a lost reset of a pipeline register that the running clock
  clears, a clock gate held open outside reset, a field counter that rewrites equal values),
  one moves the latency to exactly the 40-cycle limit, one changes a 1-LSB channel product that
  the decisions do not show, and one needs two pilot symbols with different noise to meet in
  the factor engine, which the specified pilot spacing never gives. At the top, six survivors
  change no pin, two change only timing that the documents leave free, and one needs the factor
  engine's refresh timing (run record Bench closure, in `runs/`).
- At `PIPES = 3` the three detect engines' factor reads meet on the single-port banks, so the
  partition's own workload fails there. `PIPES = 1` is the design's setting.
- Equivalence of the netlists with the RTL, gate-level simulation, coverage, crossings and the
  full sign-off run have not been run at either level.
- Every item is listed in `signoff/pending`, and CI counts those as open.

The design needs the `signoff` command for sign-off. The tools used for each step and their
versions are listed in `tools/README.rst`.

Build a level with `make synth|floorplan|place|check|cts|groute|picture LEVEL=detect_partition` (or
`bullace_mrx`, after `make abstract ABSTRACT_STAGE=floorplan`). Stages are redone when the
content of their inputs changes. CI is `.ci/run`.
