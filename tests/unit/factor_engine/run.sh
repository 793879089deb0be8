#!/bin/sh
# Builds and runs the factor_engine unit testbench in Verilator from the project's root.
set -e
cd "$(dirname "$0")/../../.."
out=build/factor/unit

python3 tests/unit/factor_engine/make_vectors.py --out $out --seed ${SEED:-1} ${CORRUPT:+--corrupt $CORRUPT}

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module factor_engine_tb -Mdir $out/obj \
  tests/unit/factor_engine/factor_engine_tb.sv \
  rtl/partition/factor_engine.v rtl/partition/factor_matrix.v rtl/partition/factor_output.v \
  rtl/partition/factor_cordic.v rtl/partition/factor_cordic_stage.v \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

$out/obj/Vfactor_engine_tb +vectors=$out +verilator+seed+${SEED:-1}
