#!/bin/sh
# Builds and runs the detect_engine unit testbench in Verilator from the project's root.
set -e
cd "$(dirname "$0")/../../.."
out=build/detect/unit

python3 tests/unit/detect_engine/make_vectors.py --out $out --seed ${SEED:-1}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module detect_engine_tb -Mdir $out/obj \
  tests/unit/detect_engine/detect_engine_tb.sv \
  rtl/partition/detect_engine.v rtl/partition/complex_multiplier.v \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

$out/obj/Vdetect_engine_tb +vectors=$out
