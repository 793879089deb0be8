#!/usr/bin/env python3
"""Channel matrices and expected factor words of the factor_engine unit testbench.

Each file has one line per entry, in hex:

- setup.hex: one line per tone, the tone in bits 4:0 and SIGMA in bits 27:16
- channel.hex: eight lines per tone, channel word 0 first
- factors.hex: twelve lines per tone, factor word 0 first

With --corrupt N, one bit of the expected word N is flipped, so that a run shows that
the testbench fails.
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


def constant(value):
    return [[value] * 4 for _ in range(4)]


def hand_cases():
    zero = constant((0, 0))
    cases = [
        (zero, 0),
        (zero, 4095),
        (constant((-2048, -2048)), 4095),
        (constant((-2048, -2048)), 0),
        (constant((2047, 2047)), 0),
        (constant((2047, -2048)), 4095),
        (constant((-2048, 0)), 1),
        (constant((0, -2048)), 6),
    ]
    diagonal = [[(1000, 0) if r == c else (0, 0) for c in range(4)] for r in range(4)]
    cases.append((diagonal, 0))
    cases.append((diagonal, 6))
    anti = [[(-700, 300) if r + c == 3 else (0, 0) for c in range(4)] for r in range(4)]
    cases.append((anti, 20))
    single = [[(0, 0)] * 4 for _ in range(4)]
    single[3][0] = (-5, 1)
    cases.append((single, 0))
    rank_one = [[(100 * (c + 1), -50 * (r + 1)) for c in range(4)] for r in range(4)]
    cases.append((rank_one, 0))
    cases.append((rank_one, 3))
    for column in range(4):
        matrix = [[(-300 - 100 * r, 17 * c - 40) for c in range(4)] for r in range(4)]
        for r in range(4):
            matrix[r][column] = (0, 0)
        cases.append((matrix, column * 100))
    return cases


def random_case(rng):
    style = rng.randrange(6)
    if style == 0:
        entry = lambda: (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
    elif style == 1:
        entry = lambda: (rng.randint(-200, 200), rng.randint(-200, 200))
    elif style == 2:
        entry = lambda: (rng.choice((-2048, 2047, -2047, 0)), rng.choice((-2048, 2047, 0)))
    elif style == 3:
        entry = lambda: (-rng.randint(1, 2048), rng.randint(-2048, 2047))
    elif style == 4:
        entry = lambda: (rng.randint(-8, 8), rng.randint(-8, 8))
    else:
        entry = lambda: (rng.randint(-1500, 1500), rng.randint(-1500, 1500))
    matrix = [[entry() for _ in range(4)] for _ in range(4)]
    if rng.random() < 0.2:
        column = rng.randrange(4)
        for r in range(4):
            matrix[r][column] = (0, 0)
    if rng.random() < 0.1:
        row = rng.randrange(4)
        matrix[row] = [(0, 0)] * 4
    sigma = rng.choice((0, 0, 4095, 1, 6, rng.randint(0, 4095), rng.randint(0, 64)))
    return matrix, sigma


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--corrupt", type=int, default=-1)
    arguments = parser.parse_args()

    model = load_model(os.path.join(ROOT, "model", "bullace_model.py"))
    rng = random.Random(arguments.seed)
    cases = hand_cases()
    while len(cases) < arguments.count:
        cases.append(random_case(rng))

    os.makedirs(arguments.out, exist_ok=True)
    setup = []
    channel = []
    factors = []
    for index, (matrix, sigma) in enumerate(cases):
        tone = index % 32
        setup.append(tone | (sigma << 16))
        channel.extend(model.pack_channel_words(matrix))
        q, r_factor = model.qr_factor(matrix, sigma)
        factors.extend(model.pack_factor_words(q, r_factor))

    if arguments.corrupt >= 0:
        factors[arguments.corrupt] ^= 1 << 17

    for name, words, digits in (("count", [len(cases)], 8), ("setup", setup, 7), ("channel", channel, 12), ("factors", factors, 12)):
        with open(os.path.join(arguments.out, name + ".hex"), "w") as handle:
            for word in words:
                handle.write("%0*x\n" % (digits, word))
    print("factor_engine vectors: %d tones in %s" % (len(cases), arguments.out))


if __name__ == "__main__":
    main()
