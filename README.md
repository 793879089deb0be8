# Bullace-MRX

Bullace-MRX is a 4x4 optical MIMO-OFDM detector for a Li-Fi access point: one streaming real
FFT, a corner-turn buffer and four hardened detection partitions (`detect_partition`) that
estimate the channel from rotating pilots, factor it by CORDIC Givens QR and detect four 16-QAM
layers by successive cancellation, at 150 MHz on IHP SG13G2. The specification, interface,
integration notes and design review are in `doc/`.

![detect_partition after placement](doc/detect_partition_placed.png)

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Core clock | 6.666 ns | partition placed WNS 0.00 ns (intermediate RTL) | open |
| Partition utilization | 62% | 61.7% (intermediate RTL) | open |
| Detection latency | 40 cycles | not measured: partition bench fails | open |
| Tone rate | 18 cycles | not measured | open |
| Symbol rate | 576 cycles | not measured: top bench fails | open |
| Factor rate | 64 cycles per pipe | 84 cycles (factor engine unit bench) | open |
| Sign-off | SIGNOFF PASS | not run beyond lock, design and bench | open |

Figures come from the runs recorded in `runs/runs.rst` on the commit that adds this README.
Nothing is signed off. Open: the partition's refresh writes into the wrong tone's bank (both
benches fail, listed in `signoff/pending`), the top has not been placed, and scan stitching, clock
trees, routing and the hand-off views are not built. The design needs the `signoff` command
for sign-off; the tools used for each step are listed in `tools/README.rst`.

Build: `make LEVEL=detect_partition place-detect_partition`; CI: `.ci/run`.
