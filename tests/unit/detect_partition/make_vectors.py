#!/usr/bin/env python3
"""Stimulus and expected words for the detection partition's smoke bench.

Writes stimulus.txt (commands the bench runs in order) and expected.txt (the acceptable
result words of every data tone, newest factors first) into the given folder. The words
come from the reference model, tone by tone.
"""

import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import bullace_model as model  # noqa: E402

PARTITION = 0

# a refresh of all 32 tones at one pipe, with margin
REFRESH_CYCLES = 10500


class Writer:
    def __init__(self, folder, seed):
        self.stimulus = open(os.path.join(folder, "stimulus.txt"), "w")
        self.expected = open(os.path.join(folder, "expected.txt"), "w")
        self.rng = random.Random(seed)
        self.partition = model.DetectPartition()
        self.config = dict(model.DEFAULT_CONFIG)
        self.data_tones = 0

    def command(self, *fields):
        self.stimulus.write(" ".join(str(field) for field in fields) + "\n")

    def set_config(self, **changes):
        self.config.update(changes)
        c = self.config
        self.command("C", c["sigma"], c["gain"], c["level"], c["enable"])

    def pilot(self, index, column, y, restart=False):
        c = self.config
        self.partition.pilot_tone(index, column, y, c["gain"], c["sigma"], c["level"],
                                  c["enable"], restart)
        beats = model.pack_tone_data(y)
        self.command("P", int(restart), column, index, *("%08x" % b for b in beats))

    def data(self, index, y):
        words = self.partition.data_tone(index, y)
        assert 1 <= len(words) <= 3, words
        beats = model.pack_tone_data(y)
        self.command("D", index, *("%08x" % b for b in beats))
        padded = words + [words[-1]] * (3 - len(words))
        self.expected.write("%d %d %s\n" % (len(words), int(index == 31),
                                            " ".join("%010x" % w for w in padded)))
        self.data_tones += 1

    def reset(self):
        self.command("X")
        self.expected.write("9 0 0 0 0\n")
        self.partition = model.DetectPartition()

    def settle(self, cycles):
        self.command("W", cycles)
        self.partition.settle()

    def close(self):
        self.command("E")
        self.stimulus.close()
        self.expected.close()


def random_channel(rng, tones=32):
    """Per local tone a 4 x 4 complex channel, strong on the diagonal."""
    channels = []
    for _ in range(tones):
        matrix = []
        for r in range(4):
            row = []
            for l in range(4):
                magnitude = rng.uniform(0.7, 1.0) if r == l else rng.uniform(0.0, 0.35)
                row.append(cmath.rect(magnitude, rng.uniform(-cmath.pi, cmath.pi)))
            matrix.append(row)
        channels.append(matrix)
    return channels


def pilot_vector(channel, column, rng, noise=0.5):
    amplitude = model.PILOT_AMPLITUDE
    return [(round(channel[r][column].real * amplitude + rng.gauss(0, noise)),
             round(channel[r][column].imag * amplitude + rng.gauss(0, noise))) for r in range(4)]


def data_vector(channel, codes, rng, noise=0.5):
    amplitude = model.DATA_AMPLITUDE
    vector = []
    for r in range(4):
        value = 0
        for l in range(4):
            ci, cq = codes[l]
            value += channel[r][l] * complex(2 * ci - 3, 2 * cq - 3) * amplitude
        vector.append((round(value.real + rng.gauss(0, noise)),
                       round(value.imag + rng.gauss(0, noise))))
    return vector


def pilot_symbol(writer, channels, rotation, restart=False, first=None):
    indices = [i for i in range(32) if 4 * i + PARTITION != 0]
    for position, index in enumerate(indices):
        column = (index + rotation) % 4
        y = pilot_vector(channels[index], column, writer.rng)
        writer.pilot(index, column, y, restart and position == 0)


def data_symbol(writer, channels):
    for index in range(32):
        codes = [(writer.rng.randrange(4), writer.rng.randrange(4)) for _ in range(4)]
        writer.data(index, data_vector(channels[index], codes, writer.rng))


def build(folder, seed):
    writer = Writer(folder, seed)
    rng = writer.rng
    first = random_channel(rng)
    second = random_channel(rng)

    # before any pilot: every word zero
    writer.set_config()
    writer.command("G", 0)
    writer.command("R", 0)
    data_symbol(writer, first)

    # a pilot sequence from a restart, then data at full speed with ready high
    for rotation in range(4):
        pilot_symbol(writer, first, rotation, restart=(rotation == 0))
    writer.settle(REFRESH_CYCLES)
    writer.command("L", 1)
    data_symbol(writer, first)
    data_symbol(writer, first)
    writer.command("L", 0)

    # isolated tones measure latency from an idle partition
    writer.command("L", 1)
    for index in (3, 17, 31):
        writer.settle(80)
        codes = [(rng.randrange(4), rng.randrange(4)) for _ in range(4)]
        writer.data(index, data_vector(first[index], codes, rng))
    writer.command("L", 0)
    writer.settle(80)

    # beats every other cycle, as the corner turn sends them
    writer.command("G", 2)
    writer.command("L", 1)
    data_symbol(writer, first)
    writer.command("L", 0)
    writer.command("G", 0)
    writer.settle(80)

    # back-pressure: random ready, then a long stop
    writer.command("R", 1)
    writer.command("G", 1)
    data_symbol(writer, first)
    data_symbol(writer, first)
    writer.command("R", 2)
    data_symbol(writer, first)
    writer.command("R", 0)
    writer.command("G", 0)
    writer.settle(400)

    # pilots of one tone join its queued refresh, and wait while it reads the
    # channel: the gaps between them sweep across the reading
    writer.command("H", 1)
    for gap in range(0, 40, 3):
        for column in range(4):
            writer.pilot(5, column, pilot_vector(second[5], column, rng))
            writer.command("I", gap)
    # pilots of a few tones at random gaps, so that some meet a refresh as it
    # starts to read
    for _ in range(300):
        index = rng.choice((5, 6, 7))
        column = rng.randrange(4)
        writer.pilot(index, column, pilot_vector(second[index], column, rng))
        writer.command("I", rng.randrange(24))
    writer.command("H", 0)
    # one refresh in flight and one queued for each of the three tones can
    # remain, four refreshes of 308 cycles at one pipe
    writer.settle(1300)
    data_symbol(writer, first)

    # new sigma and level, data straight after the pilots (old or new factors)
    writer.set_config(sigma=9, level=30)
    pilot_symbol(writer, second, 0)
    data_symbol(writer, second)
    writer.settle(REFRESH_CYCLES)
    data_symbol(writer, second)

    # a restart while refreshes are still queued: none of them may validate
    writer.set_config(sigma=6, level=32)
    pilot_symbol(writer, first, 1)
    pilot_symbol(writer, second, 0, restart=True)
    data_symbol(writer, second)
    writer.settle(REFRESH_CYCLES)
    data_symbol(writer, second)
    for rotation in (1, 2, 3):
        pilot_symbol(writer, second, rotation)
    writer.settle(REFRESH_CYCLES)
    data_symbol(writer, second)

    # detection disabled by the pilot symbol before
    writer.set_config(enable=0)
    pilot_symbol(writer, second, 0)
    writer.settle(REFRESH_CYCLES)
    data_symbol(writer, second)
    writer.set_config(enable=1)
    pilot_symbol(writer, second, 1)
    writer.settle(REFRESH_CYCLES)
    data_symbol(writer, second)

    # a reset in mid-traffic, then a new channel from a restart
    for index in range(12):
        codes = [(rng.randrange(4), rng.randrange(4)) for _ in range(4)]
        writer.data(index, data_vector(second[index], codes, rng))
    writer.reset()
    writer.set_config(sigma=6, level=32)
    data_symbol(writer, first)
    for rotation in range(4):
        pilot_symbol(writer, first, rotation, restart=(rotation == 0))
    writer.settle(REFRESH_CYCLES)
    data_symbol(writer, first)

    writer.close()
    return writer.data_tones


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    count = build(folder, seed)
    print("data tones", count)


if __name__ == "__main__":
    main()
