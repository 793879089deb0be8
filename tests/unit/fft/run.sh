#!/bin/sh
# Builds and runs the fft unit testbench in Verilator from the project's root.
set -e
cd "$(dirname "$0")/../../.."
out=build/fft/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

python3 tests/unit/fft/make_vectors.py --out $out --seed ${SEED:-1}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module fft_tb -Mdir $out/obj \
  tests/unit/fft/fft_tb.sv \
  rtl/top/fft.v rtl/top/fft_sram_stage.v rtl/top/fft_stage.v rtl/top/fft_delay_line.v \
  rtl/top/fft_butterfly.v rtl/top/fft_twiddle.v rtl/top/fft_last_twiddle.v rtl/top/fft_twiddle_rom.v \
  rtl/top/fft_complex_multiplier.v rtl/common/sram_2p_256x32.v rtl/common/clock_gate.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

$out/obj/Vfft_tb +vectors=$out

# the last twiddle stage on its own, 2^WORDS_LOG2 words at each position
# (32 gives every word at every position and takes about three hours)
verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint --top-module fft_last_twiddle -Mdir $out/twiddle \
  rtl/top/fft_last_twiddle.v tests/unit/fft/fft_last_twiddle_tb.cpp \
  > $out/twiddle_build.log 2>&1 || { cat $out/twiddle_build.log; exit 1; }

$out/twiddle/Vfft_last_twiddle ${WORDS_LOG2:-16}
