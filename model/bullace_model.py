"""Bit-exact reference model of Bullace-MRX.

The receiver arithmetic follows the Bullace-MRX specification exactly and works on Python
integers only. A complex number is a tuple (re, im). Matrices are lists of rows, indexed
[row][column]. Shifts are arithmetic (Python's >> rounds toward minus infinity).
"""

import math
import random

import numpy

# Testbench defaults. DATA_AMPLITUDE (L) and PILOT_AMPLITUDE (P) are tone values at the
# FFT output for a channel gain of 1, and a level code c is sent as (2c - 3) L. The real
# pilot comb of a pilot symbol adds up in phase at the symbol start to about 8 P on each
# LED, so P = 128 is the most that stays unclipped with photodiode gains summing to 1.8.
# Channel estimates are then about GAIN P / 64 = 480 per unit gain, and
# LEVEL = 256 L / (GAIN P / 64) = 32. SIGMA = 6 is a little above the MMSE term at
# 40 dB (about 5).
DATA_AMPLITUDE = 60
PILOT_AMPLITUDE = 128
GAIN = 240
LEVEL = 32
SIGMA = 6
DEFAULT_CONFIG = {"gain": GAIN, "sigma": SIGMA, "level": LEVEL, "enable": 1}


def sat12(value):
    return max(-2048, min(2047, value))


def bitrev8(value):
    return int(format(value, "08b")[::-1], 2)


# fft

def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS = [_round_away(16384 * math.cos(2 * math.pi * m / 256)) for m in range(256)]
SIN = [_round_away(16384 * math.sin(2 * math.pi * m / 256)) for m in range(256)]


def twiddle(z, m):
    """z * W(m), with W(m) = exp(-j 2 pi m / 256) in 14 fraction bits."""
    c = COS[m % 256]
    s = SIN[m % 256]
    return ((z[0] * c + z[1] * s + 8192) >> 14, (z[1] * c - z[0] * s + 8192) >> 14)


def fft256_positions(words):
    """Radix-2^2 DIF FFT of one frame, in the hardware's output order.

    Position pos of the result holds bin bitrev8(pos).
    """
    data = [(int(w[0]), int(w[1])) for w in words]
    assert len(data) == 256
    for pair in range(4):
        length = 256 >> (2 * pair)
        quarter = length // 4
        step = 4 ** pair
        for base in range(0, 256, length):
            for n in range(quarter):
                i0 = base + n
                i1 = i0 + quarter
                i2 = i1 + quarter
                i3 = i2 + quarter
                a0, a1, a2, a3 = data[i0], data[i1], data[i2], data[i3]

                b0 = ((a0[0] + a2[0]) >> 1, (a0[1] + a2[1]) >> 1)
                b2 = ((a0[0] - a2[0]) >> 1, (a0[1] - a2[1]) >> 1)
                b1 = ((a1[0] + a3[0]) >> 1, (a1[1] + a3[1]) >> 1)
                b3 = ((a1[0] - a3[0]) >> 1, (a1[1] - a3[1]) >> 1)
                b3 = (b3[1], -b3[0])

                c0 = ((b0[0] + b1[0]) >> 1, (b0[1] + b1[1]) >> 1)
                c1 = ((b0[0] - b1[0]) >> 1, (b0[1] - b1[1]) >> 1)
                c2 = ((b2[0] + b3[0]) >> 1, (b2[1] + b3[1]) >> 1)
                c3 = ((b2[0] - b3[0]) >> 1, (b2[1] - b3[1]) >> 1)

                data[i0] = c0
                data[i1] = twiddle(c1, 2 * n * step)
                data[i2] = twiddle(c2, n * step)
                data[i3] = twiddle(c3, 3 * n * step)
    return data


def fft256(words):
    """FFT of one frame of 256 words in time order, bins in natural order (DFT / 256)."""
    positions = fft256_positions(words)
    bins = [None] * 256
    for pos, word in enumerate(positions):
        bins[bitrev8(pos)] = word
    return bins


# front end

def pack_sample(s0, s1, s2, s3):
    return (s0 << 3, s1 << 3), (s2 << 3, s3 << 3)


def split_tone(frame_a, frame_b, k):
    """Tone k of the four streams from the natural-order bins of frames A and B."""
    streams = []
    for frame in (frame_a, frame_b):
        a = frame[k]
        b = frame[(256 - k) % 256]
        even = ((a[0] + b[0]) >> 1, (a[1] - b[1]) >> 1)
        odd = ((a[1] + b[1]) >> 1, (b[0] - a[0]) >> 1)
        streams.append(even)
        streams.append(odd)
    return streams


def symbol_tones(samples):
    """Tones 0 to 127 of one symbol, each [y0, y1, y2, y3].

    samples holds the 256 useful samples (prefix removed), each (s0, s1, s2, s3).
    """
    assert len(samples) == 256
    packed = [pack_sample(*(int(value) for value in sample)) for sample in samples]
    frame_a = fft256([word[0] for word in packed])
    frame_b = fft256([word[1] for word in packed])
    return [split_tone(frame_a, frame_b, k) for k in range(128)]


# channel estimate

def channel_column(y, gain):
    """Channel column measured by one pilot tone, H(r, l) for r = 0 to 3."""
    return [(sat12((v[0] * gain) >> 6), sat12((v[1] * gain) >> 6)) for v in y]


# qr factoring

CORDIC_STEPS = 12


def rounded_shift(value, amount):
    """Arithmetic shift right by amount, rounding half up."""
    if amount == 0:
        return value
    return (value + (1 << (amount - 1))) >> amount


def _gain_compensate(w):
    return rounded_shift(w, 1) + rounded_shift(w, 3) - rounded_shift(w, 6) - rounded_shift(w, 9)


def cordic(x, y, pairs, phase):
    """One CORDIC operation: vector (x, y) and rotate every pair (u, v) alike.

    Returns the compensated vectored x and the compensated rotated pairs.
    """
    if phase and x < 0:
        x = -x
        y = -y
        pairs = [(-u, -v) for u, v in pairs]
    for i in range(CORDIC_STEPS):
        if y < 0:
            x, y = x - rounded_shift(y, i), y + rounded_shift(x, i)
            pairs = [(u - rounded_shift(v, i), v + rounded_shift(u, i)) for u, v in pairs]
        else:
            x, y = x + rounded_shift(y, i), y - rounded_shift(x, i)
            pairs = [(u + rounded_shift(v, i), v - rounded_shift(u, i)) for u, v in pairs]
    x = _gain_compensate(x)
    pairs = [(_gain_compensate(u), _gain_compensate(v)) for u, v in pairs]
    return x, pairs


def _phase(matrix, r, j):
    x, y = matrix[r][j]
    columns = range(j + 1, 8)
    x, pairs = cordic(x, y, [matrix[r][c] for c in columns], True)
    matrix[r][j] = (x, 0)
    for c, pair in zip(columns, pairs):
        matrix[r][c] = pair


def _givens(matrix, j, r):
    columns = range(j + 1, 8)
    pairs = []
    for c in columns:
        pairs.append((matrix[j][c][0], matrix[r][c][0]))
        pairs.append((matrix[j][c][1], matrix[r][c][1]))
    x, pairs = cordic(matrix[j][j][0], matrix[r][j][0], pairs, False)
    matrix[j][j] = (x, 0)
    matrix[r][j] = (0, 0)
    for index, c in enumerate(columns):
        real = pairs[2 * index]
        imag = pairs[2 * index + 1]
        matrix[j][c] = (real[0], imag[0])
        matrix[r][c] = (real[1], imag[1])


def qr_matrix(channel, sigma):
    """The 8 x 8 working matrix after all 32 CORDIC operations."""
    matrix = [[(0, 0)] * 8 for _ in range(8)]
    for r in range(4):
        for c in range(4):
            matrix[r][c] = (2 * channel[r][c][0], 2 * channel[r][c][1])
        matrix[4 + r][r] = (2 * sigma, 0)
        matrix[r][4 + r] = (2048, 0)

    for j in range(4):
        _phase(matrix, j, j)
        for r in list(range(j + 1, 4)) + list(range(4, 5 + j)):
            if r != 4 + j:
                _phase(matrix, r, j)
            _givens(matrix, j, r)
    return matrix


def qr_factor(channel, sigma):
    """Stored factors (Q, R) of the 4 x 4 channel H with the noise term sigma.

    Q is Q1^H with scale 1024 and R is the upper triangular factor of [H; sigma I],
    both 12-bit. R is zero below the diagonal and its diagonal is real and not negative.
    """
    matrix = qr_matrix(channel, sigma)
    q = [[(sat12(matrix[r][4 + c][0] >> 1), sat12(matrix[r][4 + c][1] >> 1))
          for c in range(4)] for r in range(4)]
    r_factor = [[(0, 0)] * 4 for _ in range(4)]
    for r in range(4):
        for c in range(r, 4):
            r_factor[r][c] = (sat12(matrix[r][c][0] >> 1), sat12(matrix[r][c][1] >> 1))
    return q, r_factor


# detection

def _slice(value, threshold):
    if value < -threshold:
        return -3
    if value < 0:
        return -1
    if value < threshold:
        return 1
    return 3


def detect_tone(q, r_factor, y, level):
    """Decisions (levels -3 to 3, as (re, im) per layer) and weights of one data tone."""
    z = []
    for row in range(4):
        real = 0
        imag = 0
        for c in range(4):
            real += q[row][c][0] * y[c][0] - q[row][c][1] * y[c][1]
            imag += q[row][c][0] * y[c][1] + q[row][c][1] * y[c][0]
        z.append([real >> 10, imag >> 10])

    thresholds = [(2 * r_factor[i][i][0] * level) >> 8 for i in range(4)]
    decisions = [None] * 4
    for i in (3, 2, 1, 0):
        threshold = thresholds[i]
        a = (_slice(z[i][0], threshold), _slice(z[i][1], threshold))
        decisions[i] = a
        for k in range(i):
            tr = (r_factor[k][i][0] * level) >> 8
            ti = (r_factor[k][i][1] * level) >> 8
            z[k][0] -= tr * a[0] - ti * a[1]
            z[k][1] -= tr * a[1] + ti * a[0]
    weights = [min(63, threshold >> 3) for threshold in thresholds]
    return decisions, weights


def result_word(decisions, weights):
    word = 0
    for i in range(4):
        code = ((decisions[i][0] + 3) >> 1) | (((decisions[i][1] + 3) >> 1) << 2)
        word |= code << (4 * i)
        word |= weights[i] << (16 + 6 * i)
    return word


def detect(q, r_factor, y, level, enable, valid):
    """The 40-bit result word of one data tone (zero when not enabled or not valid)."""
    if not (enable and valid):
        return 0
    return result_word(*detect_tone(q, r_factor, y, level))


def unpack_result(word):
    """Level codes ((in-phase, quadrature) per layer) and weights of a result word."""
    codes = [((word >> (4 * i)) & 3, (word >> (4 * i + 2)) & 3) for i in range(4)]
    weights = [(word >> (16 + 6 * i)) & 63 for i in range(4)]
    return codes, weights


def codes_word(codes):
    """Decision bits 15:0 of a word for the given level codes ((ci, cq) per layer)."""
    word = 0
    for i, (ci, cq) in enumerate(codes):
        word |= (ci | (cq << 2)) << (4 * i)
    return word


# memory and port words

def _field(value, width):
    return value & ((1 << width) - 1)


def pack_complex(z):
    return _field(z[0], 12) | (_field(z[1], 12) << 12)


def pack_channel_word(channel, word):
    """Channel SRAM word 2l + h of a tone: H(2h, l) and H(2h + 1, l)."""
    column, half = divmod(word, 2)
    return (pack_complex(channel[2 * half][column])
            | (pack_complex(channel[2 * half + 1][column]) << 24))


def pack_channel_words(channel):
    return [pack_channel_word(channel, word) for word in range(8)]


def pack_factor_words(q, r_factor):
    """The 12 factor words of a tone: Q1^H in words 0 to 7, R in words 8 to 11."""
    words = []
    for row in range(4):
        for half in range(2):
            words.append(pack_complex(q[row][2 * half])
                         | (pack_complex(q[row][2 * half + 1]) << 24))
    for first, second in (((0, 1), (0, 2)), ((0, 3), (1, 2)), ((1, 3), (2, 3))):
        words.append(pack_complex(r_factor[first[0]][first[1]])
                     | (pack_complex(r_factor[second[0]][second[1]]) << 24))
    diagonal = 0
    for i in range(4):
        diagonal |= _field(r_factor[i][i][0], 12) << (12 * i)
    words.append(diagonal)
    return words


def pack_tone_data(y):
    """The four 32-bit tone_data beats of a tone vector, stream 0 first."""
    return [_field(v[0], 16) | (_field(v[1], 16) << 16) for v in y]


def pack_sample_data(sample):
    """The 48-bit sample_data word of one sample (s0, s1, s2, s3)."""
    word = 0
    for j, value in enumerate(sample):
        word |= _field(value, 12) << (12 * j)
    return word


# partition behaviour

class DetectPartition:
    """Channel, factor and detection state of one partition, tone by tone.

    pilot_tone() and data_tone() take the tones in the order in which the partition
    receives them. Each local tone keeps the factor sets that a data tone may still use:
    the newest, and every older one since the last settle(). A refresh is counted as done
    at its pilot tone, but the hardware may still be factoring, so data_tone() returns every
    acceptable word, newest first. settle() declares all refreshes complete. The block
    reference calls it as each pilot symbol starts, because at the specified pilot spacing
    every refresh of one pilot symbol ends before the next pilot symbol is dispatched.

    A restart tone clears the columns and factors of every local tone before its own column
    is written. Only the first tone that a partition receives of a restart pilot symbol
    carries the flag.
    """

    def __init__(self, tones=32):
        self.columns = [[None] * 4 for _ in range(tones)]
        self.states = [[None] for _ in range(tones)]
        self.level = 0
        self.enable = 0

    def settle(self):
        self.states = [states[-1:] for states in self.states]

    def pilot_tone(self, index, column, y, gain, sigma, level, enable, restart=False):
        if restart:
            self.columns = [[None] * 4 for _ in self.columns]
            self.states = [[None] for _ in self.states]
        self.level = level
        self.enable = enable

        self.columns[index][column] = channel_column(y, gain)
        if all(entry is not None for entry in self.columns[index]):
            channel = [[self.columns[index][c][r] for c in range(4)] for r in range(4)]
            self.states[index].append(qr_factor(channel, sigma))

    def data_tone(self, index, y, newest=True):
        """newest: the latest factor set may already be in use."""
        states = self.states[index] if newest else self.states[index][:-1]
        words = []
        for state in reversed(states):
            if state is None:
                word = 0
            else:
                word = detect(state[0], state[1], y, self.level, self.enable, True)
            if word not in words:
                words.append(word)
        return words


# block reference

def frame_stream(stream):
    """Symbols of a sample stream as the sample input frames them.

    stream holds one item per valid sample, (sample, sync, frame) with sample the four
    stream values, or the string "stop" for a gap in sample_valid long enough that the
    stream has stopped and the FFT flush has ended. The stream is taken to end with a stop.
    Returns the symbol records in order
    and the status counts (symbols, cut drops, resynchronisations). Each record has the
    symbol number, pilot, rotation, resync (framing started or restarted here), cut (dropped
    at a stop or resynchronisation) and the 256 useful samples.
    """
    records = []
    status = {"symbols": 0, "cut_drops": 0, "resyncs": 0}
    framed = False
    count = 0
    position = 0
    pilot_count = 0
    rotation = 3
    current = None
    in_fft = None

    def start(pilot, resync, frame):
        nonlocal count, rotation, current
        if pilot:
            rotation = 0 if frame else (rotation + 1) % 4
        current = {"number": count, "pilot": pilot, "rotation": rotation if pilot else None,
                   "resync": resync, "cut": False, "samples": []}
        records.append(current)
        count += 1
        status["symbols"] = count

    def cut(record):
        if record is not None and not record["cut"]:
            record["cut"] = True
            status["cut_drops"] += 1

    for item in stream:
        if isinstance(item, str):
            if item != "stop":
                raise ValueError(item)
            if framed and position > 0:
                cut(current)
            in_fft = None
            continue

        sample, sync, frame = item
        if not framed:
            if not sync:
                continue
            framed = True
            position = 0
            pilot_count = 0
            start(True, True, frame)
        elif sync and not (position == 0 and pilot_count == 0):
            status["resyncs"] += 1
            if position > 0:
                cut(current)
            cut(in_fft)
            in_fft = None
            position = 0
            pilot_count = 0
            start(True, True, frame)
        elif position == 0:
            pilot = pilot_count == 0
            resync = bool(pilot and sync and frame and rotation != 3)
            if resync:
                status["resyncs"] += 1
            start(pilot, resync, frame and sync)

        if position >= 32 and not current["cut"]:
            current["samples"].append(tuple(sample))
        position += 1
        if position == 288:
            position = 0
            pilot_count = (pilot_count + 1) % 4
            if not current["cut"]:
                in_fft = current
    if position > 0:
        cut(current)
    return records, status


def reference_results(stream, config=None, busy_drops=()):
    """Expected result words of every data symbol of a sample stream.

    stream is as for frame_stream(). config is a dict with the keys gain, sigma, level and
    enable, or a function of the symbol number that gives the dict in force when that pilot
    symbol is dispatched. busy_drops lists the numbers of the symbols that the corner turn
    dropped (those depend on back-pressure timing, so the testbench supplies them).

    Returns one entry per data symbol that reaches the result port, in order, with its
    number, result_symbol, its tone vectors and, for each of the 128 tones, the list of
    acceptable words, newest factors first. The rule for the list is simple: a data tone may use the factors
    of the newest dispatched pilot symbol or those that the tone had before that pilot
    symbol, and a tone without valid factors gives 0. The testbench also checks that a tone
    never goes back to older factors, that is, once a tone gives the first word of its list
    the later data symbols before the next pilot symbol must give their first word too.
    A symbol that was not received whole, or was dropped at a stop, a resynchronisation or
    the corner turn, gives no entry, and every other data symbol gives one.
    """
    if config is None:
        config = DEFAULT_CONFIG
    settings = config if callable(config) else (lambda number: config)
    records, _ = frame_stream(stream)
    partitions = [DetectPartition() for _ in range(4)]
    restart = False
    results = []
    for record in records:
        restart = restart or record["resync"]
        if record["cut"] or record["number"] in busy_drops:
            continue
        tones = symbol_tones(record["samples"])
        if record["pilot"]:
            setting = settings(record["number"])
            for partition in partitions:
                partition.settle()
            for k in range(1, 128):
                index, p = divmod(k, 4)
                partitions[p].pilot_tone(index, led_of(k, record["rotation"]), tones[k],
                                         setting["gain"], setting["sigma"],
                                         setting["level"], setting["enable"],
                                         restart and k < 5)
            restart = False
        else:
            words = [partitions[k % 4].data_tone(k // 4, tones[k]) for k in range(128)]
            results.append({"number": record["number"], "symbol": record["number"] & 255,
                            "words": words, "tones": tones})
    return results


# transmitter and channel

def led_of(k, m):
    return ((k // 4) + m) % 4


def level_setting(data_amplitude, pilot_amplitude, gain):
    return round(256 * data_amplitude / (gain * pilot_amplitude / 64))


def make_symbol(kind, rng=None, rotation=0, data_amplitude=DATA_AMPLITUDE,
                pilot_amplitude=PILOT_AMPLITUDE, codes=None):
    """One DCO-OFDM symbol of the four LEDs.

    kind is "pilot" or "data". A data symbol carries random level codes from rng (a
    random.Random) unless codes is given, as codes[led][k] = (in-phase, quadrature) for
    tones 1 to 127. Returns a dict with kind, rotation, codes, the tone values (tones[led][k],
    complex, in FFT output units) and the LED signals with their prefix (leds[led], 288
    floats).
    """
    spectrum = numpy.zeros((4, 129), dtype=complex)
    if kind == "pilot":
        codes = None
        for k in range(1, 128):
            spectrum[led_of(k, rotation), k] = pilot_amplitude
    elif kind == "data":
        if codes is None:
            codes = [[None] + [(rng.randrange(4), rng.randrange(4)) for _ in range(127)]
                     for _ in range(4)]
        for led in range(4):
            for k in range(1, 128):
                ci, cq = codes[led][k]
                spectrum[led, k] = complex(2 * ci - 3, 2 * cq - 3) * data_amplitude
    else:
        raise ValueError(kind)

    # the FFT output is DFT / 32, so a tone value X needs X / 8 in the time domain
    body = numpy.fft.irfft(spectrum, 256, axis=1) * 32
    leds = numpy.concatenate([body[:, -32:], body], axis=1)
    return {"kind": kind, "rotation": rotation if kind == "pilot" else None, "codes": codes,
            "tones": spectrum[:, :128], "leds": leds}


class Channel:
    """LED to photodiode channel, receiver noise and the 12-bit converter.

    taps[pd][led] is a list of (delay, gain) pairs, with delays in samples within the
    prefix. noise is the RMS of white Gaussian noise in sample units, drawn from
    random.Random(seed), so one seed always gives the same samples.
    """

    def __init__(self, taps, noise=0.0, seed=1):
        self.taps = taps
        self.noise = noise
        self.random = random.Random(seed)
        self.clipped = 0

    @classmethod
    def flat(cls, matrix, noise=0.0, seed=1):
        return cls([[[(0, matrix[r][l])] for l in range(4)] for r in range(4)], noise, seed)

    def response(self, k):
        """Channel matrix of tone k, [pd][led], complex."""
        return [[sum(gain * complex(math.cos(2 * math.pi * k * delay / 256),
                                    -math.sin(2 * math.pi * k * delay / 256))
                     for delay, gain in self.taps[r][l]) for l in range(4)] for r in range(4)]

    def receive(self, symbols):
        """Samples of the symbols sent back to back: per symbol 288 tuples (s0 .. s3)."""
        signal = numpy.concatenate([symbol["leds"] for symbol in symbols], axis=1)
        length = signal.shape[1]
        received = numpy.zeros((4, length))
        for r in range(4):
            for l in range(4):
                for delay, gain in self.taps[r][l]:
                    received[r, delay:] += gain * signal[l, :length - delay]
        samples = []
        for n in range(length):
            row = []
            for r in range(4):
                value = received[r, n]
                if self.noise:
                    value += self.random.gauss(0.0, self.noise)
                value = math.floor(value + 0.5)
                if value > 2047 or value < -2048:
                    self.clipped += 1
                row.append(max(-2048, min(2047, value)))
            samples.append(tuple(row))
        return [samples[288 * s:288 * (s + 1)] for s in range(len(symbols))]


def make_signal(channel, count=16, seed=1, first_rotation=0, data_amplitude=DATA_AMPLITUDE,
                pilot_amplitude=PILOT_AMPLITUDE):
    """count symbols, a pilot symbol every fourth from the first, through channel.

    Pilot rotations count up from first_rotation. Returns the transmitted symbols (see
    make_symbol) and the received samples of each symbol.
    """
    rng = random.Random(seed)
    symbols = []
    for n in range(count):
        if n % 4 == 0:
            rotation = (first_rotation + n // 4) % 4
            symbols.append(make_symbol("pilot", rng, rotation, data_amplitude, pilot_amplitude))
        else:
            symbols.append(make_symbol("data", rng, 0, data_amplitude, pilot_amplitude))
    return symbols, channel.receive(symbols)


def sample_stream(symbols, received):
    """Sample port items of received symbols: sync on each pilot, frame on rotation 0."""
    stream = []
    for symbol, samples in zip(symbols, received):
        pilot = symbol["kind"] == "pilot"
        for n, sample in enumerate(samples):
            sync = pilot and n == 0
            stream.append((sample, sync, sync and symbol["rotation"] == 0))
    return stream


def expected_decisions(symbol, k):
    """Decision bits 15:0 that a data tone should give: the codes sent by LEDs 0 to 3."""
    return codes_word([symbol["codes"][led][k] for led in range(4)])
