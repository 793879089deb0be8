#!/bin/bash
# Scan shift simulation of a level's netlist with the kit's cell models, in four states:
# every chain must give back its input stream. usage: scan_shift.sh LEVEL CHAINS
# The routed netlist is taken unless NETLIST names another, or STAGE names a stage (place, cts)
# whose database is written out as a netlist first.
set -e
level=${1:-detect_partition}
chains=${2:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
layouts=${BUILD:-$root/build}
build=$layouts/scan_shift/$level
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$build"

netlist=${NETLIST:-$layouts/$level/final/final.v}
if [ -n "$STAGE" ]; then
  netlist=$build/$STAGE.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$layouts/$level/$STAGE/$STAGE.odb" "$netlist" > "$build/write_$STAGE.tcl"
  if ! laypnr -exit -no_splash "$build/write_$STAGE.tcl" > "$build/write_$STAGE.log" 2>&1 || [ ! -s "$netlist" ]; then
    tail -5 "$build/write_$STAGE.log"
    echo "scan_shift $level: FAIL (no netlist from $STAGE, log in $build/write_$STAGE.log)"
    exit 1
  fi
fi

{
  echo "$netlist"
  echo "tests/scan/${level}_scan.sv"
  echo tests/scan/scan_shift_tb.sv
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$build/files.f"
[ "$level" = bullace_mrx ] && echo "$layouts/detect_partition/final/final.v" >> "$build/files.f"

status=0
poppy sim -f "$build/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top scan_shift_tb -GCHAINS="$chains" -nospecify \
  --seed "${SEED:-1}" > "$build/sim.log" 2>&1 || status=$?
grep -E "^SCAN|^ERROR|Error" "$build/sim.log" | head -30
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$build/sim.log"; then
  echo "scan_shift $level: FAIL (log in $build/sim.log)"
  exit 1
fi
echo "scan_shift $level: PASS"
