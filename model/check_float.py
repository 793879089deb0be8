#!/usr/bin/env python3
"""Floating-point check of the bit-exact receiver chain.

Sends one pilot sequence and data symbols through Li-Fi-like channels, runs the front end,
channel estimate, QR factoring and detection of the model, and compares the decisions with
the transmitted codes and the factors with numpy's MMSE QR. Exits 1 on any failure.
"""

import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bullace_model as model  # noqa: E402

SYMBOLS = 24
FIRST_FULL_PILOT = 12
R_DIAGONAL_LIMIT = 0.05
ROW_SUM_LIMIT = 1.8


def lifi_matrix(rng):
    """Line-of-sight gains [pd][led] of four ceiling LEDs and an angle-diversity receiver.

    The LEDs are Lambertian (order 1) on a 1.2 m square, 2.2 m above the receiver. Each
    photodiode is tilted 45 degrees toward its own LED behind a concentrator with a
    cos^4 response, and the receiver sits at a random point under the square.
    """
    leds = numpy.array([[-0.6, -0.6, 2.2], [0.6, -0.6, 2.2], [-0.6, 0.6, 2.2], [0.6, 0.6, 2.2]])
    receiver = numpy.array([rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3), 0.0])
    tilt = math.radians(45)
    matrix = numpy.zeros((4, 4))
    for r in range(4):
        azimuth = math.atan2(leds[r, 1] - receiver[1], leds[r, 0] - receiver[0])
        normal = numpy.array([math.sin(tilt) * math.cos(azimuth),
                              math.sin(tilt) * math.sin(azimuth), math.cos(tilt)])
        for led in range(4):
            ray = leds[led] - receiver
            distance = numpy.linalg.norm(ray)
            direction = ray / distance
            incidence = max(direction @ normal, 0.0)
            matrix[r, led] = direction[2] * incidence ** 4 / distance ** 2
    return matrix / matrix.max()


def channel_taps(matrix, rng, multipath, delayed_led=None):
    """Taps [pd][led] of (delay, gain): the line of sight plus diffuse echoes."""
    taps = []
    for r in range(4):
        row = []
        for led in range(4):
            gain = matrix[r, led]
            pair = [(0, gain)]
            if multipath:
                pair += [(1, gain * rng.uniform(0.05, 0.15)),
                         (3, rng.uniform(0.0, 0.06)),
                         (6, rng.uniform(0.0, 0.03))]
            if led == delayed_led:
                pair = [(delay + 8, value) for delay, value in pair]
            row.append(pair)
        taps.append(row)

    largest = max(sum(abs(value) for pair in row for _, value in pair) for row in taps)
    scale = min(1.0, ROW_SUM_LIMIT / largest)
    return [[[(delay, value * scale) for delay, value in pair] for pair in row] for row in taps]


def measured_channel(received):
    """Channel matrices of tones 0 to 127 from the four pilot symbols of the sequence."""
    columns = [[None] * 4 for _ in range(128)]
    for m in range(4):
        tones = model.symbol_tones(received[4 * m][32:])
        for k in range(1, 128):
            columns[k][model.led_of(k, m)] = model.channel_column(tones[k], model.GAIN)
    return [None] + [[[columns[k][c][r] for c in range(4)] for r in range(4)]
                     for k in range(1, 128)]


def mmse_r_diagonal(channel, sigma):
    augmented = numpy.vstack([channel, sigma * numpy.eye(4)])
    return numpy.abs(numpy.diag(numpy.linalg.qr(augmented)[1]))


def float_decisions(symbols, received, noise):
    """Decisions of a floating-point MMSE-SIC receiver on the same samples."""
    columns = numpy.zeros((128, 4, 4), dtype=complex)
    for m in range(4):
        spectrum = numpy.fft.fft(numpy.array(received[4 * m][32:], dtype=float), axis=0) / 32
        for k in range(1, 128):
            columns[k, :, model.led_of(k, m)] = spectrum[k] / model.PILOT_AMPLITUDE
    levels = numpy.array([-3, -1, 1, 3])
    sigma = max(noise / 2, 0.3) / math.sqrt(10)
    decisions = {}
    for n in range(FIRST_FULL_PILOT + 1, len(received)):
        if n % 4 == 0:
            continue
        spectrum = numpy.fft.fft(numpy.array(received[n][32:], dtype=float), axis=0) / 32
        for k in range(1, 128):
            scaled = columns[k] * model.DATA_AMPLITUDE
            q, r_factor = numpy.linalg.qr(numpy.vstack([scaled, sigma * numpy.eye(4)]))
            z = q[:4].conj().T @ spectrum[k]
            codes = [None] * 4
            for i in (3, 2, 1, 0):
                value = z[i] / r_factor[i, i]
                real = levels[numpy.argmin(abs(levels - value.real))]
                imag = levels[numpy.argmin(abs(levels - value.imag))]
                codes[i] = ((real + 3) // 2, (imag + 3) // 2)
                z[:i] -= r_factor[:i, i] * complex(real, imag)
            decisions[n, k] = model.codes_word(codes)
    return decisions


def complex_matrix(entries):
    return numpy.array([[complex(*entry) for entry in row] for row in entries])


def run_case(name, taps, snr_db, seed):
    clean = model.Channel(taps)
    symbols, received = model.make_signal(clean, SYMBOLS, seed)
    noise = 0.0
    if snr_db is not None:
        data = numpy.array([received[n] for n in range(SYMBOLS) if n % 4], dtype=float)
        power = numpy.mean(data[:, 32:, :] ** 2)
        noise = math.sqrt(power / 10 ** (snr_db / 10))
        channel = model.Channel(taps, noise, seed)
        symbols, received = model.make_signal(channel, SYMBOLS, seed)
    else:
        channel = clean
    peak = max(abs(value) for samples in received for sample in samples for value in sample)

    failures = []
    results = model.reference_results(model.sample_stream(symbols, received))
    numbers = [entry["number"] for entry in results]
    if numbers != [n for n in range(SYMBOLS) if n % 4]:
        failures.append("symbol numbers %s" % numbers)

    errors = 0
    wrong_zero = 0
    checked = 0
    for entry in results:
        newest = [words[0] for words in entry["words"]]
        if entry["number"] < FIRST_FULL_PILOT:
            wrong_zero += sum(1 for word in newest if word)
            continue
        if newest[0] != 0:
            wrong_zero += 1
        for k in range(1, 128):
            checked += 1
            if newest[k] & 0xFFFF != model.expected_decisions(symbols[entry["number"]], k):
                errors += 1
    if errors:
        failures.append("%d decision errors" % errors)
    if wrong_zero:
        failures.append("%d words not zero without factors" % wrong_zero)

    estimates = measured_channel(received)
    units = model.PILOT_AMPLITUDE * model.GAIN / 64
    worst_same = 0.0
    worst_true = 0.0
    worst_estimate = 0.0
    smallest = None
    bias = []
    for k in range(1, 128):
        estimate = complex_matrix(estimates[k])
        q, r_factor = model.qr_factor(estimates[k], model.SIGMA)
        fixed = numpy.array([r_factor[i][i][0] for i in range(4)], dtype=float)
        same = mmse_r_diagonal(estimate, model.SIGMA)
        true_channel = numpy.array(channel.response(k)) * units
        ideal = mmse_r_diagonal(true_channel, model.SIGMA)
        worst_same = max(worst_same, numpy.max(numpy.abs(fixed - same) / same))
        bias.extend(fixed - same)
        worst_true = max(worst_true, numpy.max(numpy.abs(fixed - ideal) / ideal))
        worst_estimate = max(worst_estimate, numpy.linalg.norm(estimate - true_channel)
                             / numpy.linalg.norm(true_channel))
        smallest = fixed.min() if smallest is None else min(smallest, fixed.min())
    if worst_same > R_DIAGONAL_LIMIT:
        failures.append("R diagonal %.1f %% from numpy" % (100 * worst_same))

    reference = float_decisions(symbols, received, noise)
    float_errors = sum(1 for (n, k), word in reference.items()
                       if word != model.expected_decisions(symbols[n], k))
    weights = [model.unpack_result(results[-1]["words"][k][0])[1] for k in range(1, 128)]
    print("  %-31s %s" % (name, "FAIL: " + ", ".join(failures) if failures else "pass"))
    print("    samples: peak %d, clipped %d, noise %.2f RMS" % (peak, channel.clipped, noise))
    print("    decisions: %d wrong of %d data tones (floating-point MMSE-SIC: %d of %d)"
          % (errors, checked, float_errors, len(reference)))
    print("    R diagonal: worst %.1f %% from numpy on the same H (mean %+.1f LSB), %.1f %% on the"
          " true channel, smallest R(i,i) %d"
          % (100 * worst_same, numpy.mean(bias), 100 * worst_true, smallest))
    print("    channel estimate: worst %.1f %% from the true channel; weights %d to %d"
          % (100 * worst_estimate, min(map(min, weights)), max(map(max, weights))))
    return failures


def check_front_end(seed):
    rng = numpy.random.default_rng(seed)
    samples = rng.integers(-2048, 2048, size=(256, 4))
    tones = model.symbol_tones([tuple(int(v) for v in row) for row in samples])
    reference = numpy.fft.fft(samples.astype(float), axis=0)[:128] / 32
    fixed = numpy.array([[complex(*value) for value in tone] for tone in tones])
    worst = numpy.max(numpy.abs(fixed - reference))
    print("front end against DFT / 32: worst error %.2f LSB, %s"
          % (worst, "pass" if worst < 4 else "FAIL"))
    return [] if worst < 4 else ["front end error %.2f" % worst]


def main():
    print("defaults: L %d, P %d, GAIN %d, LEVEL %d, SIGMA %d"
          % (model.DATA_AMPLITUDE, model.PILOT_AMPLITUDE, model.GAIN, model.LEVEL, model.SIGMA))
    outcomes = [not check_front_end(7)]
    rng = numpy.random.default_rng(2024)
    for place in range(3):
        matrix = lifi_matrix(rng)
        print("receiver %d: gains %s, condition %.1f"
              % (place, numpy.round(matrix, 2).tolist(), numpy.linalg.cond(matrix)))
        cases = [("flat, noiseless", channel_taps(matrix, rng, False), None),
                 ("multipath, noiseless", channel_taps(matrix, rng, True), None),
                 ("multipath, LED 2 +8, noiseless", channel_taps(matrix, rng, True, 2), None),
                 ("multipath, LED 2 +8, 40 dB", channel_taps(matrix, rng, True, 2), 40.0)]
        for name, taps, snr_db in cases:
            outcomes.append(not run_case(name, taps, snr_db, 10 * place + 1))
    failed = outcomes.count(False)
    print("%d passed, %d failed" % (len(outcomes) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
