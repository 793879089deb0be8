#!/usr/bin/env python3
"""Tones and expected result words of the detect_engine unit testbench.

Each file has one line per tone, in hex:

- tones.hex: bits 7:0 the cycles from ready to the start, 11:8 the cycle of beat 0 after the
  start, 15:12, 19:16 and 23:20 the cycles from one beat to the next, 28:24 the tone,
  bit 32 the bank, 36 the factors valid, 40 the enable, 44 the last flag, 59:48 the level
- vectors.hex: the four beats, beat 0 in bits 31:0
- factors.hex: the twelve factor words, word 0 in bits 47:0
- expected.hex: the result word in bits 39:0 and the last flag in bit 40
"""

import argparse
import importlib.util
import os
import random

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


def load_model(path):
    spec = importlib.util.spec_from_file_location("model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def clip(value, low, high):
    return max(low, min(high, value))


def random_factors(rng):
    q = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
         for _ in range(4)]
    diagonal_top = 4095 if rng.random() < 0.2 else 2047
    r_factor = [[(0, 0)] * 4 for _ in range(4)]
    for row in range(4):
        r_factor[row][row] = (rng.randint(0, diagonal_top), 0)
        for column in range(row + 1, 4):
            r_factor[row][column] = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
    y = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    return q, r_factor, y, rng.randint(0, 4095)


def extreme_factors(rng):
    def entry(low, high):
        return rng.choice((low, high))

    q = [[(entry(-2048, 2047), entry(-2048, 2047)) for _ in range(4)] for _ in range(4)]
    r_factor = [[(0, 0)] * 4 for _ in range(4)]
    for row in range(4):
        r_factor[row][row] = (entry(0, 4095), 0)
        for column in range(row + 1, 4):
            r_factor[row][column] = (entry(-2048, 2047), entry(-2048, 2047))
    y = [(entry(-32768, 32767), entry(-32768, 32767)) for _ in range(4)]
    return q, r_factor, y, entry(0, 4095)


def channel_factors(model, rng):
    """A measured channel factored by the model, and a noisy 16-QAM vector through it."""
    scale = rng.randint(200, 1500)
    channel = [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
               for _ in range(4)]
    sigma = rng.randint(0, 64)
    level = rng.randint(32, 400)
    noise = rng.choice((0.0, 5.0, 20.0, 60.0))
    q, r_factor = model.qr_factor(channel, sigma)
    sent = [(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3))) for _ in range(4)]
    y = []
    for row in range(4):
        real = 0.0
        imag = 0.0
        for column in range(4):
            h_re, h_im = channel[row][column]
            a_re, a_im = sent[column]
            real += (h_re * a_re - h_im * a_im) * level / 256
            imag += (h_re * a_im + h_im * a_re) * level / 256
        real += rng.gauss(0.0, noise)
        imag += rng.gauss(0.0, noise)
        y.append((clip(round(real), -32768, 32767), clip(round(imag), -32768, 32767)))
    return q, r_factor, y, level, sent


def slice_code(value, threshold):
    if value < -threshold:
        return 0
    if value < 0:
        return 1
    if value < threshold:
        return 2
    return 3


def uncancelled_codes(model, q, y, r_factor, level):
    """Decisions of the same tone without successive cancellation."""
    codes = []
    for row in range(4):
        real = sum(q[row][c][0] * y[c][0] - q[row][c][1] * y[c][1] for c in range(4)) >> 11
        imag = sum(q[row][c][0] * y[c][1] + q[row][c][1] * y[c][0] for c in range(4)) >> 11
        threshold = (2 * r_factor[row][row][0] * level) >> 8
        codes.append((slice_code(real, threshold), slice_code(imag, threshold)))
    return model.codes_word(codes)


def timing(rng):
    """Idle cycles before the start and the beat delays."""
    gap = rng.choice((0, 0, 0, 0, 0, 0, rng.randint(1, 12), rng.randint(1, 12), rng.randint(1, 40)))
    if rng.random() < 0.7:
        return gap, (0, 1, 1, 1)
    return gap, (rng.randint(0, 4), rng.randint(1, 4), rng.randint(1, 4), rng.randint(1, 4))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tones", type=int, default=1200)
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "bullace_model.py"))
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    tone_lines = []
    vector_lines = []
    factor_lines = []
    expected_lines = []
    kinds = {"random": 0, "extreme": 0, "channel": 0}
    channel_tones = 0
    channel_hits = 0
    cancelled = 0
    blank = 0

    for number in range(args.tones):
        kind = rng.choices(("random", "extreme", "channel"), (45, 10, 45))[0]
        kinds[kind] += 1
        if kind == "random":
            q, r_factor, y, level = random_factors(rng)
        elif kind == "extreme":
            q, r_factor, y, level = extreme_factors(rng)
        else:
            q, r_factor, y, level, sent = channel_factors(model, rng)

        tone = number % 32
        bank = rng.randrange(2)
        valid = int(rng.random() < 0.9)
        enable = int(rng.random() < 0.9)
        last = int(tone == 31)
        gap, delays = timing(rng)

        result = model.detect(q, r_factor, y, level, enable, valid)
        if not (enable and valid):
            blank += 1
        elif kind == "channel":
            channel_tones += 1
            sent_word = model.codes_word([((a + 3) >> 1, (b + 3) >> 1) for a, b in sent])
            channel_hits += int(result & 0xFFFF == sent_word)
            cancelled += int(result & 0xFFFF != uncancelled_codes(model, q, y, r_factor, level))

        tone_word = (gap | (delays[0] << 8) | (delays[1] << 12) | (delays[2] << 16)
                     | (delays[3] << 20) | (tone << 24) | (bank << 32) | (valid << 36)
                     | (enable << 40) | (last << 44) | (level << 48))
        tone_lines.append("%016x" % tone_word)
        beats = model.pack_tone_data(y)
        vector_lines.append("".join("%08x" % beat for beat in reversed(beats)))
        words = model.pack_factor_words(q, r_factor)
        factor_lines.append("".join("%012x" % word for word in reversed(words)))
        expected_lines.append("%011x" % (result | (last << 40)))

    for name, lines in (("tones.hex", tone_lines), ("vectors.hex", vector_lines),
                        ("factors.hex", factor_lines), ("expected.hex", expected_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write("%x\n" % args.tones)

    detected = kinds["channel"]
    print("%d tones: %d random, %d extreme, %d through a channel, %d blank"
          % (args.tones, kinds["random"], kinds["extreme"], detected, blank))
    print("%d channel tones enabled and valid: %d with every layer as sent, %d with decisions"
          " changed by the cancellation" % (channel_tones, channel_hits, cancelled))


if __name__ == "__main__":
    main()
