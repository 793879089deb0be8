#!/bin/bash
# Four-state simulation of the top from unknown registers: no control output may be
# unknown once its reset has acted. Exits non-zero on failure.
# usage: reset_x.sh [SOURCE [DEFINE ...]], SOURCE a folder holding rtl/ (the checkout's by default)
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
source=$(cd "${1:-$root}" && pwd)
shift || true
build=${BUILD:-$root/build/reset_x}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

{
  ls "$source"/rtl/common/*.v "$source"/rtl/partition/*.v "$source"/rtl/top/*.v
  echo tests/reset_x/bullace_mrx_reset_x_tb.sv
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$build/files.f"
defines=()
for define in "$@"; do
  defines+=("-D$define")
done

status=0
poppy sim -f "$build/files.f" -DFUNCTIONAL "${defines[@]}" --timescale 1ns/1ps --top bullace_mrx_reset_x_tb \
  --seed "${SEED:-1}" > "$build/sim.log" 2>&1 || status=$?
grep -E "RESET X|ERROR|Error|error" "$build/sim.log" | head -20
if [ "$status" -ne 0 ] || ! grep -q "^RESET X PASS" "$build/sim.log"; then
  echo "reset_x: FAIL on $source (log in $build/sim.log)"
  exit 1
fi
echo "reset_x: PASS on $source"
