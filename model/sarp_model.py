#!/usr/bin/env python3
import sys
from typing import NamedTuple

import numpy as np

PULSES = 32
RANGE_BINS = 256
WORDS = 128
COLUMN_PAIRS = 128
REFERENCE_WORDS = 384
AZIMUTH_REFERENCE_BASE = 128
BINS_PER_AZIMUTH_REFERENCE = 16
ONE = 1024
BLOCK_LIMIT = 12
EXPONENT_MAX = 63
IMAGE_SCALE = RANGE_BINS * PULSES


def reverse_digits(value, digits):
    result = 0
    for _ in range(digits):
        result = 4 * result + value % 4
        value //= 4
    return result


def azimuth_position(line):
    return 8 * (line % 4) + 2 * (line // 4 % 4) + line // 16


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


# twiddle table from the quarter wave
def twiddle_table():
    quarter = np.round(ONE * np.cos(2 * np.pi * np.arange(65) / 256)).astype(np.int64)
    real = np.zeros(256, dtype=np.int64)
    imag = np.zeros(256, dtype=np.int64)
    for t in range(256):
        quadrant, offset = divmod(t, 64)
        i, q = quarter[offset], -quarter[64 - offset]
        for _ in range(quadrant):
            i, q = q, -i
        real[t], imag[t] = i, q
    return real, imag


TWIDDLE_I, TWIDDLE_Q = twiddle_table()


class Pass(NamedTuple):
    name: str
    kind: str
    inverse: bool
    points: np.ndarray
    twiddles: np.ndarray


def make_pass(name, kind, inverse, groups):
    points = np.array([[point for point, _ in group] for group in groups], dtype=np.int64)
    twiddles = np.array([[twiddle for _, twiddle in group] for group in groups], dtype=np.int64)
    return Pass(name, kind, inverse, points, twiddles)


def range_passes():
    passes = []
    for s, name in enumerate(["F1", "F2", "F3", "F4"]):
        span = 64 >> (2 * s)
        groups = []
        for base in range(0, RANGE_BINS, 4 * span):
            for j in range(span):
                groups.append([(base + j + m * span, m * j * 4 ** s) for m in range(4)])
        passes.append(make_pass(name, "reference" if s == 3 else "twiddle", False, groups))
    for s, name in enumerate(["I1", "I2", "I3", "I4"]):
        span = 4 ** s
        groups = []
        for h in range(RANGE_BINS // (4 * span)):
            for j in range(span):
                twiddle = reverse_digits(h, 3 - s) * 4 ** s
                groups.append([(j + m * span + 4 * span * h, m * twiddle) for m in range(4)])
        passes.append(make_pass(name, "plain" if s == 3 else "twiddle", True, groups))
    return passes


def azimuth_passes():
    af1 = [[(j + 8 * m, 8 * m * j) for m in range(4)] for j in range(8)]
    af2 = [[(base + j + 2 * m, 32 * m * j) for m in range(4)] for base in range(0, 32, 8) for j in range(2)]
    af3 = [[(base + m, 0) for m in range(2)] for base in range(0, 32, 2)]
    ai1 = [[(m + 2 * h, 8 * m * reverse_digits(h, 2)) for m in range(2)] for h in range(16)]
    ai2 = [[(j + 2 * m + 8 * h, 16 * m * h) for m in range(4)] for h in range(4) for j in range(2)]
    ai3 = [[(j + 8 * m, 0) for m in range(4)] for j in range(8)]
    return [
        make_pass("AF1", "twiddle", False, af1),
        make_pass("AF2", "twiddle", False, af2),
        make_pass("AF3", "reference", False, af3),
        make_pass("AI1", "twiddle", True, ai1),
        make_pass("AI2", "twiddle", True, ai2),
        make_pass("AI3", "plain", True, ai3),
    ]


RANGE_PASSES = range_passes()
AZIMUTH_PASSES = azimuth_passes()


# arithmetic
def butterfly(a_i, a_q, inverse):
    if a_i.shape[-1] == 2:
        return (np.stack([a_i[..., 0] + a_i[..., 1], a_i[..., 0] - a_i[..., 1]], axis=-1),
                np.stack([a_q[..., 0] + a_q[..., 1], a_q[..., 0] - a_q[..., 1]], axis=-1))
    x0i, x1i, x2i, x3i = (a_i[..., k] for k in range(4))
    x0q, x1q, x2q, x3q = (a_q[..., k] for k in range(4))
    sign = -1 if inverse else 1
    # -j*x is (x_q, -x_i), so sign = 1 gives the forward y1 = a0 - j*a1 - a2 + j*a3
    y_i = [x0i + x1i + x2i + x3i,
           x0i + sign * (x1q - x3q) - x2i,
           x0i - x1i + x2i - x3i,
           x0i - sign * (x1q - x3q) - x2i]
    y_q = [x0q + x1q + x2q + x3q,
           x0q - sign * (x1i - x3i) - x2q,
           x0q - x1q + x2q - x3q,
           x0q + sign * (x1i - x3i) - x2q]
    return np.stack(y_i, axis=-1), np.stack(y_q, axis=-1)


# saturated parts per pass name, for the case generator
saturations = {}


def saturate(value, name):
    clipped = np.clip(value, -32768, 32767)
    saturations[name] = saturations.get(name, 0) + int(np.count_nonzero(clipped != value))
    return clipped


def multiply(a_i, a_q, c_i, c_q, name):
    product_i = a_i * c_i - a_q * c_q
    product_q = a_i * c_q + a_q * c_i
    return saturate((product_i + 512) >> 10, name), saturate((product_q + 512) >> 10, name)


def bit_length(data_i, data_q):
    axes = tuple(range(1, data_i.ndim))
    magnitude = np.bitwise_or(data_i ^ (data_i >> 15), data_q ^ (data_q >> 15)) & 0x7FFF
    combined = np.bitwise_or.reduce(magnitude, axis=axes)
    return np.array([int(v).bit_length() for v in combined], dtype=np.int64)


def pre_shift(bits):
    return np.maximum(0, bits - BLOCK_LIMIT)


def gather(data_i, data_q, stage, shift):
    a_i = (data_i >> shift)[..., stage.points]
    a_q = (data_q >> shift)[..., stage.points]
    assert a_i.min() >= -4096 and a_i.max() <= 4095 and a_q.min() >= -4096 and a_q.max() <= 4095
    return a_i, a_q


def scatter(data_i, data_q, stage, y_i, y_q):
    out_i = np.empty_like(data_i)
    out_q = np.empty_like(data_q)
    out_i[..., stage.points] = y_i
    out_q[..., stage.points] = y_q
    return out_i, out_q


def twiddle_pass(data_i, data_q, stage, shift):
    y_i, y_q = butterfly(*gather(data_i, data_q, stage, shift), stage.inverse)
    c_i = TWIDDLE_I[stage.twiddles]
    c_q = -TWIDDLE_Q[stage.twiddles] if stage.inverse else TWIDDLE_Q[stage.twiddles]
    return scatter(data_i, data_q, stage, *multiply(y_i, y_q, c_i, c_q, stage.name))


def reference_pass(data_i, data_q, stage, shift, coeff_i, coeff_q):
    y_i, y_q = butterfly(*gather(data_i, data_q, stage, shift), stage.inverse)
    c_i = coeff_i[..., stage.points]
    c_q = coeff_q[..., stage.points]
    return scatter(data_i, data_q, stage, *multiply(y_i, y_q, c_i, c_q, stage.name))


def plain_pass(data_i, data_q, stage, shift):
    y_i, y_q = butterfly(*gather(data_i, data_q, stage, shift), stage.inverse)
    return scatter(data_i, data_q, stage, y_i, y_q)


def run_pass(data_i, data_q, stage, shift, coeff_i, coeff_q):
    if stage.kind == "twiddle":
        return twiddle_pass(data_i, data_q, stage, shift)
    if stage.kind == "reference":
        return reference_pass(data_i, data_q, stage, shift, coeff_i, coeff_q)
    return plain_pass(data_i, data_q, stage, shift)


# reference store
def unpack_references(words):
    words = np.asarray(words, dtype=np.int64)
    parts = [signed(words >> offset, 12) for offset in (0, 12, 24, 36)]
    coeff_i = np.stack([parts[0], parts[2]], axis=-1).reshape(-1)
    coeff_q = np.stack([parts[1], parts[3]], axis=-1).reshape(-1)
    range_i, range_q = coeff_i[:RANGE_BINS], coeff_q[:RANGE_BINS]
    azimuth_i = coeff_i[RANGE_BINS:].reshape(16, PULSES)
    azimuth_q = coeff_q[RANGE_BINS:].reshape(16, PULSES)
    return range_i, range_q, azimuth_i, azimuth_q


def pack_references(range_coeff, azimuth_coeff):
    """Store words from range (256) and azimuth (16 x 32) coefficients in natural line order."""
    positions = np.zeros(2 * REFERENCE_WORDS, dtype=complex)
    for line in range(RANGE_BINS):
        positions[reverse_digits(line, 4)] = range_coeff[line]
    for r in range(16):
        for line in range(PULSES):
            positions[RANGE_BINS + PULSES * r + azimuth_position(line)] = azimuth_coeff[r][line]
    part_i = np.asarray(np.real(positions), dtype=np.int64) & 0xFFF
    part_q = np.asarray(np.imag(positions), dtype=np.int64) & 0xFFF
    return [int(part_i[2 * a]) | int(part_q[2 * a]) << 12 | int(part_i[2 * a + 1]) << 24
            | int(part_q[2 * a + 1]) << 36 for a in range(REFERENCE_WORDS)]


# slice
def range_compress(samples_i, samples_q, coeff_i, coeff_q):
    data_i = np.asarray(samples_i, dtype=np.int64)
    data_q = np.asarray(samples_q, dtype=np.int64)
    bits = bit_length(data_i, data_q)
    exponent = np.zeros(PULSES, dtype=np.int64)
    for stage in RANGE_PASSES:
        shift = pre_shift(bits)
        exponent += shift
        data_i, data_q = run_pass(data_i, data_q, stage, shift[:, None], coeff_i, coeff_q)
        bits = bit_length(data_i, data_q)
    return data_i, data_q, exponent, bits


def azimuth_compress(rows_i, rows_q, row_exponent, row_bits, coeff_i, coeff_q):
    # column pair c holds range bins 2c and 2c+1, indexed [pair, column, pulse]
    data_i = rows_i.T.reshape(COLUMN_PAIRS, 2, PULSES)
    data_q = rows_q.T.reshape(COLUMN_PAIRS, 2, PULSES)
    reference = np.arange(COLUMN_PAIRS) // (BINS_PER_AZIMUTH_REFERENCE // 2)
    pair_i = coeff_i[reference][:, None, :]
    pair_q = coeff_q[reference][:, None, :]

    highest = row_exponent.max()
    align = max(0, int((row_exponent + row_bits).max() - highest - BLOCK_LIMIT))
    exponent = np.full(COLUMN_PAIRS, highest + align, dtype=np.int64)
    shift = (highest - row_exponent + align)[None, None, :]

    for index, stage in enumerate(AZIMUTH_PASSES):
        if index > 0:
            shift = pre_shift(bits)
            exponent += shift
            shift = shift[:, None, None]
        data_i, data_q = run_pass(data_i, data_q, stage, shift, pair_i, pair_q)
        bits = bit_length(data_i, data_q)

    image_i = data_i.reshape(RANGE_BINS, PULSES).T
    image_q = data_q.reshape(RANGE_BINS, PULSES).T
    return image_i, image_q, np.minimum(exponent, EXPONENT_MAX)


def row_references(reference_words, row_words):
    """Range coefficients [pulse, position] from the store contents that each row's range pass sees."""
    if row_words is None:
        row_words = [reference_words] * PULSES
    parts = [unpack_references(words)[:2] for words in row_words]
    return np.stack([i for i, _ in parts]), np.stack([q for _, q in parts])


def compress_patch(samples_i, samples_q, reference_words, row_words=None):
    """Image of one patch: pixel arrays [pulse, range bin] and the exponent of each column pair.

    row_words, where given, holds the store contents for the range pass of each row, and reference_words those
    for the azimuth pass.
    """
    _, _, azimuth_i, azimuth_q = unpack_references(reference_words)
    range_i, range_q = row_references(reference_words, row_words)
    rows_i, rows_q, row_exponent, row_bits = range_compress(samples_i, samples_q, range_i, range_q)
    return azimuth_compress(rows_i, rows_q, row_exponent, row_bits, azimuth_i, azimuth_q)


# port and file formats
def sample_words(samples_i, samples_q):
    i = np.asarray(samples_i, dtype=np.int64).reshape(-1) & 0xFFFF
    q = np.asarray(samples_q, dtype=np.int64).reshape(-1) & 0xFFFF
    return [int(a) | int(b) << 16 for a, b in zip(i, q)]


def image_beats(image_i, image_q, exponent):
    i = image_i.reshape(PULSES, WORDS, 2) & 0xFFFF
    q = image_q.reshape(PULSES, WORDS, 2) & 0xFFFF
    data = (i[..., 0] | q[..., 0] << 16 | i[..., 1] << 32 | q[..., 1] << 48).reshape(-1)
    beat_exponent = np.tile(exponent, PULSES)
    return [int(d) for d in data], [int(e) for e in beat_exponent]


def image_value(image_i, image_q, exponent):
    scale = np.ldexp(1.0, np.repeat(exponent, 2))[None, :]
    return (image_i + 1j * image_q) * scale


# floating-point fast convolution
def reference_spectra(reference_words, row_words=None):
    _, _, azimuth_i, azimuth_q = unpack_references(reference_words)
    range_i, range_q = row_references(reference_words, row_words)
    positions = [reverse_digits(line, 4) for line in range(RANGE_BINS)]
    range_spectrum = (range_i[:, positions] + 1j * range_q[:, positions]) / ONE
    azimuth_spectrum = np.zeros((16, PULSES), dtype=complex)
    for line in range(PULSES):
        position = azimuth_position(line)
        azimuth_spectrum[:, line] = (azimuth_i[:, position] + 1j * azimuth_q[:, position]) / ONE
    return range_spectrum, azimuth_spectrum


def float_convolution(samples_i, samples_q, reference_words, row_words=None):
    range_spectrum, azimuth_spectrum = reference_spectra(reference_words, row_words)
    patch = np.asarray(samples_i, dtype=float) + 1j * np.asarray(samples_q, dtype=float)
    rows = np.fft.ifft(np.fft.fft(patch, axis=1) * range_spectrum, axis=1)
    per_bin = np.repeat(azimuth_spectrum, BINS_PER_AZIMUTH_REFERENCE, axis=0).T
    image = np.fft.ifft(np.fft.fft(rows, axis=0) * per_bin, axis=0)
    return IMAGE_SCALE * image


def snr_db(samples_i, samples_q, reference_words, row_words=None):
    image_i, image_q, exponent = compress_patch(samples_i, samples_q, reference_words, row_words)
    expected = float_convolution(samples_i, samples_q, reference_words, row_words)
    error = image_value(image_i, image_q, exponent) - expected
    signal = np.sum(np.abs(expected) ** 2)
    noise = np.sum(np.abs(error) ** 2)
    if noise == 0:
        return np.inf
    return 10 * np.log10(signal / noise)


if __name__ == "__main__":
    rng = np.random.default_rng(1)
    samples = rng.integers(-20000, 20000, size=(2, PULSES, RANGE_BINS))
    spectrum = np.exp(2j * np.pi * rng.random(RANGE_BINS)) * 1000
    azimuth = np.exp(2j * np.pi * rng.random((16, PULSES))) * 1000
    words = pack_references(np.round(spectrum), np.round(azimuth))
    print(f"snr {snr_db(samples[0], samples[1], words):.1f} dB")
    sys.exit(0)
