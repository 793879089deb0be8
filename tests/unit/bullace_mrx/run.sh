#!/bin/bash
# usage: tests/unit/bullace_mrx/run.sh [normal stall resync gaps flush backpressure]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/smoke
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
scenarios=${*:-normal stall resync gaps flush backpressure}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module bullace_mrx_smoke_tb --Mdir "$build/obj" -o smoke \
  tests/unit/bullace_mrx/bullace_mrx_smoke_tb.sv rtl/top/*.v rtl/common/*.v rtl/partition/*.v \
  $cells/sg13g2_stdcell/verilog/sg13g2_udp.v $cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $cells/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

passed=0
failed=0
for scenario in $scenarios; do
  case $scenario in
    stall) vectors=normal; ready=random ;;
    backpressure) vectors=normal; ready=backpressure ;;
    *) vectors=$scenario; ready=always ;;
  esac
  python3 tests/unit/bullace_mrx/generate.py "$build/$vectors" "$vectors" > /dev/null
  "$build/obj/smoke" +vectors="$build/$vectors" +ready=$ready > "$build/$scenario.log" 2>&1 || true
  if grep -q "^SMOKE PASS" "$build/$scenario.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(ERROR|SMOKE|back-pressure|[0-9]+ words)" "$build/$scenario.log" | head -12 | sed "s/^/$scenario: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
