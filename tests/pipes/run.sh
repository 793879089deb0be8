#!/bin/bash
# Runs the partition testbench with PIPES = 1, 2 and 3: ./run.sh [pipes ...] [+test=NAME ...]
# The sign-off runs keep the default of detect_partition, so the bench is copied here with
# the parameter set on its one instance and in its result timing.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"

pipes=""
tests=""
for argument in "$@"; do
  case $argument in
    +test=*) tests="$tests ${argument#+test=}" ;;
    *) pipes="$pipes $argument" ;;
  esac
done
pipes=${pipes:-1 2 3}
tests=${tests:-workload realtime backpressure reset restart stall config estimate race resync reclaim factorwords factorpaced}

passed=0
failed=0
for count in $pipes; do
  build=$root/build/pipes/$count
  mkdir -p "$build"
  sed -e "s/^  detect_partition dut (/  detect_partition #(.PIPES($count)) dut (/" \
    -e "s/^  localparam int PIPES = 1;/  localparam int PIPES = $count;/" \
    tb/detect_partition_tb.sv > "$build/detect_partition_tb.sv"
  grep -q "PIPES($count)" "$build/detect_partition_tb.sv"
  grep -q "PIPES = $count;" "$build/detect_partition_tb.sv"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module detect_partition_tb --Mdir "$build/obj" -o sim \
    "$build/detect_partition_tb.sv" tests/pipes/word_rate.sv rtl/partition/*.v rtl/common/*.v \
    "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/build.log" 2>&1 || { grep -m 20 "%Error" "$build/build.log"; exit 1; }

  for test in $tests; do
    log=$build/$test.log
    "$build/obj/sim" +test=$test +period_ns=6.666 > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      passed=$((passed + 1))
      result=pass
    else
      failed=$((failed + 1))
      result=FAIL
    fi
    echo "PIPES=$count $test: $result $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    grep -m 4 -e "^ERROR" -e "%Error:" "$log" | sed "s/^/  /" || true
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
