#!/usr/bin/env python3
"""Sample streams and expected results for the top-level smoke bench.

Writes into the folder given: stream.txt (one line a sample, "S data sync frame", or a gap
of idle cycles, "G cycles"), expected.txt (for each data symbol that should reach the result
port, one line a tone, "symbol tone count word word word") and status.txt (data symbols,
symbols, cut drops, resynchronisations and the last rotation).
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import bullace_model as model  # noqa: E402

# LED to photodiode gains, each photodiode summing to about 1.5, and a weak echo
MATRIX = [[0.80, 0.30, 0.20, 0.15],
          [0.25, 0.75, 0.15, 0.30],
          [0.20, 0.15, 0.85, 0.25],
          [0.15, 0.25, 0.30, 0.70]]


def channel(seed):
    taps = [[[(0, MATRIX[r][l]), (3 + r + l, 0.05)] for l in range(4)] for r in range(4)]
    return model.Channel(taps, 0.0, seed)


def signal(count, seed, first_rotation=0):
    symbols, received = model.make_signal(channel(seed), count=count, seed=seed,
                                          first_rotation=first_rotation)
    return model.sample_stream(symbols, received)


def scenario(name):
    """Items of the sample port: (sample, sync, frame) or ("gap", cycles)."""
    if name in ("normal", "stall", "backpressure"):
        return signal(28, 1)
    if name == "resync":
        first = signal(12, 2)
        second = signal(20, 3)
        # early sync in data symbol 9, and a frame marker on a pilot of rotation 2
        items = first[:288 * 9 + 100] + second
        start = 288 * 9 + 100
        sample = items[start + 288 * 8][0]
        items[start + 288 * 8] = (sample, True, True)
        return items
    if name == "gaps":
        items = signal(28, 4)
        # a stop in the middle of symbol 10, and one between symbols 18 and 19
        return (items[:288 * 10 + 150] + [("gap", 700)] + items[288 * 10 + 150:288 * 19]
                + [("gap", 1100)] + items[288 * 19:])
    if name == "flush":
        # symbol 9 resumes while the flush of symbol 8 still runs, so it is dropped.
        # later a sync ends the flush of symbol 14, which is dropped too.
        first = signal(15, 5)
        second = signal(12, 6)
        return (first[:288 * 9] + [("gap", 577), ("drop", None)] + first[288 * 9:288 * 15]
                + [("gap", 600), ("quiet", None)] + second)
    raise ValueError(name)


def port_items(items):
    return [item for item in items if item[0] not in ("drop", "quiet")]


def model_stream(items):
    """The model's view: a stop is a gap long enough for the flush to end.

    A symbol that resumes during the flush is dropped there, which the model sees as a stop
    after its first sample ("drop"), and a flush that a sync ends is no stop ("quiet").
    """
    stream = []
    index = 0
    while index < len(items):
        item = items[index]
        if item[0] == "gap":
            following = items[index + 1][0] if index + 1 < len(items) else None
            if following == "drop":
                stream += [items[index + 2], "stop"]
                index += 3
                continue
            if following != "quiet":
                stream.append("stop")
        elif item[0] not in ("drop", "quiet"):
            stream.append(item)
        index += 1
    return stream + ["stop"]


def write(folder, name):
    items = port_items(scenario(name))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stream.txt"), "w") as stream:
        for item in items:
            if item[0] == "gap":
                stream.write("G %d\n" % item[1])
            else:
                sample, sync, frame = item
                stream.write("S %012x %d %d\n" % (model.pack_sample_data(sample), sync, frame))
    stream_items = model_stream(scenario(name))
    records, status = model.frame_stream(stream_items)
    rotation = [record["rotation"] for record in records if record["pilot"]][-1]
    results = model.reference_results(stream_items)
    with open(os.path.join(folder, "expected.txt"), "w") as expected:
        for result in results:
            for k, words in enumerate(result["words"]):
                padded = (list(words) + [words[-1]] * 3)[:3]
                expected.write("%d %d %d %s\n" % (result["symbol"], k, len(words),
                                                 " ".join("%010x" % word for word in padded)))
    with open(os.path.join(folder, "status.txt"), "w") as counts:
        counts.write("%d %d %d %d %d\n" % (len(results), status["symbols"], status["cut_drops"],
                                           status["resyncs"], rotation))
    return len(results), status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("scenario")
    arguments = parser.parse_args()
    count, status = write(arguments.folder, arguments.scenario)
    print("%s: %d data symbols expected, status %s" % (arguments.scenario, count, status))


if __name__ == "__main__":
    main()
