#!/bin/bash
# usage: run.sh [pipes] [seed]
set -e
cd "$(dirname "$0")/../../.."
pipes=${1:-2}
seed=${2:-1}
out=${BUILD:-build/partition/smoke}/pipes$pipes
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

python3 tests/unit/detect_partition/make_vectors.py "$out/vectors" "$seed"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module partition_smoke -GPIPES="$pipes" -Mdir "$out/obj" +define+FUNCTIONAL \
    tests/unit/detect_partition/partition_smoke.sv \
    rtl/partition/*.v rtl/common/clock_gate.v rtl/common/reset_sync.v rtl/common/sram_1p_256x48.v \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$out/build.log" 2>&1

"$out/obj/Vpartition_smoke" +vectors="$out/vectors" | tee "$out/run.log" | grep -E "FIGURE|BENCH|ERROR"
grep -q "^BENCH PASS" "$out/run.log"
