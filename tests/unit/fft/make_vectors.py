#!/usr/bin/env python3
"""Stimulus and expected output of the fft unit testbench.

stimulus.hex has one line per cycle: bit 33 clear, bit 32 push, bits 31:0 push_data.
expected.hex has one line per output word, in order: bits 95:64 the cycle of the push
that releases the word, bits 63:48 the segment (counted in clears), bits 40:32 the
index and bits 31:0 the data. sizes.txt holds the two line counts.
"""

import argparse
import cmath
import importlib.util
import os
import random

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

# a symbol's first output word is released by the push of its last word
RELEASE = 511
FULL_SCALE = (-16384, 16376)


def load_model(path):
    spec = importlib.util.spec_from_file_location("model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def sample(rng):
    return rng.randint(-2048, 2047) << 3


def frame_of(kind, rng):
    if kind == "random":
        return [(sample(rng), sample(rng)) for _ in range(256)]
    if kind == "impulse":
        frame = [(0, 0)] * 256
        frame[rng.randrange(256)] = (rng.choice(FULL_SCALE), rng.choice(FULL_SCALE))
        return frame
    if kind == "tone":
        bin_number = rng.randrange(256)
        frame = []
        for n in range(256):
            value = 16376 * cmath.exp(2j * cmath.pi * bin_number * n / 256)
            frame.append((round(value.real), round(value.imag)))
        return frame
    if kind == "full_scale":
        return [(rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)) for _ in range(256)]
    if kind == "negative_dc":
        return [(-16384, -16384)] * 256
    if kind == "zero":
        return [(0, 0)] * 256
    raise ValueError(kind)


def pack(word):
    return (word[0] & 0xFFFF) | ((word[1] & 0xFFFF) << 16)


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.segments = []
        self.push_cycles = []
        self.words = []

    def idle(self, count):
        self.cycles.extend([(0, 0, 0)] * count)

    def clear(self, with_push=None):
        self.segments.append((self.push_cycles, self.words))
        self.push_cycles = []
        self.words = []
        if with_push is None:
            self.cycles.append((1, 0, 0))
        else:
            self.cycles.append((1, 1, pack(with_push)))
            self.push_cycles.append(len(self.cycles) - 1)
            self.words.append(with_push)

    def push(self, word):
        self.cycles.append((0, 1, pack(word)))
        self.push_cycles.append(len(self.cycles) - 1)
        self.words.append(word)

    def symbol(self, words, pattern):
        """Push 512 interleaved words with the real timing, random gaps or back to back."""
        for word in words:
            if pattern == "gaps" and self.rng.random() < 0.3:
                self.idle(self.rng.randint(1, 5))
            self.push(word)
        if pattern == "real":
            self.idle(64)

    def finish(self):
        self.segments.append((self.push_cycles, self.words))


def interleave(frame_a, frame_b):
    words = []
    for a, b in zip(frame_a, frame_b):
        words.append(a)
        words.append(b)
    return words


def expected_words(model, segments):
    """Every output word whose releasing push happened, with that push's cycle."""
    expected = []
    for segment, (push_cycles, words) in enumerate(segments):
        complete = len(words) // 512
        for symbol in range(complete):
            block = words[512 * symbol:512 * symbol + 512]
            positions = []
            for frame in range(2):
                bins = model.fft256(block[frame::2])
                positions.append([bins[model.bitrev8(pos)] for pos in range(256)])
            for index in range(512):
                release = 512 * symbol + index + RELEASE
                if release >= len(push_cycles):
                    break
                data = positions[index & 1][index >> 1]
                expected.append((push_cycles[release], segment, index, pack(data)))
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "bullace_model.py"))
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    stimulus = Stimulus(rng)

    def new_symbol(kind_a, kind_b):
        return interleave(frame_of(kind_a, rng), frame_of(kind_b, rng))

    # from reset: real timing, then random gaps, then a partial symbol cut by a clear
    stimulus.idle(5)
    for kinds in (("random", "random"), ("impulse", "tone"), ("full_scale", "negative_dc"),
                  ("tone", "impulse"), ("random", "full_scale"), ("zero", "tone")):
        stimulus.symbol(new_symbol(*kinds), "real")
    for kinds in (("random", "impulse"), ("tone", "random")):
        stimulus.symbol(new_symbol(*kinds), "gaps")
    partial = new_symbol("random", "random")
    for word in partial[:301]:
        stimulus.push(word)
    stimulus.idle(2)

    # clear with the first push of the next symbol, words still in the pipeline
    restart = new_symbol("full_scale", "random")
    stimulus.clear(with_push=restart[0])
    stimulus.symbol(restart[1:], "real")
    for kinds in (("impulse", "impulse"), ("random", "tone")):
        stimulus.symbol(new_symbol(*kinds), "gaps")
    stimulus.symbol(new_symbol("negative_dc", "full_scale"), "real")
    for word in new_symbol("tone", "tone")[:40]:
        stimulus.push(word)
    stimulus.idle(100)

    # clear while idle
    stimulus.clear()
    stimulus.idle(3)
    for kinds in (("random", "random"), ("negative_dc", "tone"), ("full_scale", "full_scale")):
        stimulus.symbol(new_symbol(*kinds), "real")
    for word in new_symbol("random", "random")[:200]:
        stimulus.push(word)

    # clear in the cycle after a push, then with a push right after pushes
    stimulus.clear()
    stimulus.symbol(new_symbol("tone", "full_scale"), "real")
    for word in new_symbol("impulse", "random")[:77]:
        stimulus.push(word)
    restart = new_symbol("impulse", "random")
    stimulus.clear(with_push=restart[0])
    stimulus.symbol(restart[1:], "gaps")

    # a stop, flushed with zeros, one per cycle
    for word in [(0, 0)] * 512:
        stimulus.push(word)
    stimulus.idle(100)
    stimulus.finish()

    expected = expected_words(model, stimulus.segments)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as file:
        for clear, push, data in stimulus.cycles:
            file.write(f"{(clear << 33) | (push << 32) | data:09x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as file:
        for cycle, segment, index, data in expected:
            file.write(f"{cycle:08x}{segment:04x}{index:04x}{data:08x}\n")
    with open(os.path.join(args.out, "sizes.txt"), "w") as file:
        file.write(f"{len(stimulus.cycles)} {len(expected)}\n")
    pushed = sum(len(words) // 512 for _, words in stimulus.segments)
    print(f"{len(stimulus.cycles)} cycles, {pushed} complete symbols pushed, "
          f"{len(expected)} expected words ({len(expected) // 512} symbols)")


if __name__ == "__main__":
    main()
