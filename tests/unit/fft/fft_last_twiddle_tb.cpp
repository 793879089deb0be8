// fft_last_twiddle against z * W(m) of the specification, wrapped to 16 bits.
// the module takes a word every cycle and counts positions on in_valid only, so
// each position is held while its words pass. words walk the 32-bit space with
// an odd step, so 2^32 words (argument 32) give every word at every position.
#include "Vfft_last_twiddle.h"
#include "verilated.h"
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>

static int cosine[256];
static int sine[256];

static int round_away(double value) {
  return (int)std::copysign(std::floor(std::fabs(value) + 0.5), value);
}

static uint32_t twiddle(uint32_t word, int m) {
  int64_t zr = (int16_t)(word & 0xffff);
  int64_t zi = (int16_t)(word >> 16);
  int64_t re = (zr * cosine[m] + zi * sine[m] + 8192) >> 14;
  int64_t im = (zi * cosine[m] - zr * sine[m] + 8192) >> 14;
  return ((uint32_t)im & 0xffff) << 16 | ((uint32_t)re & 0xffff);
}

// m of stage pair 2 for a position {quarter, n, frame}
static int exponent(int position) {
  int quarter = position >> 3 & 3;
  int n = position >> 1 & 3;
  if (quarter == 1) return 32 * n;
  if (quarter == 2) return 16 * n;
  if (quarter == 3) return 48 * n;
  return 0;
}

int main(int argc, char** argv) {
  int bits = argc > 1 ? atoi(argv[1]) : 16;
  uint64_t count = 1ull << (bits < 32 ? bits : 32);
  for (int m = 0; m < 256; m++) {
    cosine[m] = round_away(16384 * cos(2 * M_PI * m / 256));
    sine[m] = round_away(16384 * sin(2 * M_PI * m / 256));
  }

  Verilated::commandArgs(argc, argv);
  Vfft_last_twiddle* dut = new Vfft_last_twiddle;

  // reset, then the position after a reset is 8
  dut->clk = 0;
  dut->rst_n = 1;
  dut->clear = 0;
  dut->in_valid = 0;
  dut->in_data = 0;
  dut->eval();
  dut->rst_n = 0;
  dut->eval();
  dut->rst_n = 1;
  dut->eval();
  int position = 8;

  // words and their m for the last two edges
  uint32_t words[2] = {0, 0};
  int exponents[2] = {-1, -1};
  uint64_t checked = 0;
  uint64_t errors = 0;

  auto cycle = [&](uint32_t word, bool valid, int m) {
    dut->in_data = word;
    dut->in_valid = valid;
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    // out_data is the result of the word taken two edges before this one
    if (exponents[1] >= 0) {
      uint32_t expected = twiddle(words[1], exponents[1]);
      checked++;
      if (dut->out_data != expected) {
        if (errors < 10) {
          printf("m %d word %08x: out_data %08x, expected %08x\n", exponents[1], words[1], dut->out_data, expected);
        }
        errors++;
      }
    }
    words[1] = words[0];
    exponents[1] = exponents[0];
    words[0] = word;
    exponents[0] = m;
  };

  uint32_t word = 0x00012345u;
  for (int step = 0; step < 32; step++) {
    int m = exponent(position);
    for (uint64_t k = 0; k < count; k++) {
      cycle(word, false, m);
      word += 0x9e3779b9u;
    }
    cycle(0x80007fffu, true, m);
    position = (position + 1) & 31;
  }
  cycle(0, false, -1);
  cycle(0, false, -1);

  printf("fft_last_twiddle: %llu words checked, %llu errors\n", (unsigned long long)checked,
         (unsigned long long)errors);
  printf(errors == 0 && checked > 0 ? "PASS\n" : "FAIL\n");
  delete dut;
  return errors == 0 && checked > 0 ? 0 : 1;
}
