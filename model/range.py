#!/usr/bin/env python3
"""Range analysis of the number formats, from bounds and from the bit-exact model."""

import argparse
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dnr_model as m

Y_MAX = 65534
DC = 0


# one-dimensional engine rows: (input coefficients, rounding constant, shift)

def engine_rows(inverse):
    a, b = m.ENGINE_A, m.ENGINE_B
    if inverse:
        return [([2048, a, 2048, b], 2048, 12), ([2048, b, -2048, -a], 2048, 12),
                ([2048, -b, -2048, a], 2048, 12), ([2048, -a, 2048, -b], 2048, 12)]
    return [([1, 1, 1, 1], 1, 1), ([a, b, -b, -a], 2048, 12),
            ([1, -1, -1, 1], 1, 1), ([b, -a, a, -b], 2048, 12)]


def check_rows():
    probe = [31, -7, 1234, -999]
    for inverse in (False, True):
        direct = m.engine(probe, inverse)
        rows = [(sum(k * v for k, v in zip(ks, probe)) + rounding) >> shift
                for ks, rounding, shift in engine_rows(inverse)]
        if list(direct) != rows:
            raise SystemExit("range: engine rows disagree with the model")


def interval_stage(bounds, axis, inverse, saturate):
    out = list(bounds)
    for i in range(4):
        for j in range(4):
            places = [(m.index(k, i, j), m.index(i, k, j), m.index(i, j, k))[axis] for k in range(4)]
            for place, (ks, rounding, shift) in zip(places, engine_rows(inverse)):
                low = sum(min(k * bounds[p][0], k * bounds[p][1]) for k, p in zip(ks, places))
                high = sum(max(k * bounds[p][0], k * bounds[p][1]) for k, p in zip(ks, places))
                low, high = (low + rounding) >> shift, (high + rounding) >> shift
                if saturate:
                    low, high = m.saturate(low), m.saturate(high)
                out[place] = (low, high)
    return out


def forward_bounds():
    bounds = [(0, Y_MAX)] * 64
    stages = []
    for name, axis in (("column", 1), ("row", 2), ("tap", 0)):
        bounds = interval_stage(bounds, axis, False, saturate=False)
        stages.append((name, bounds))
    return stages


# inverse stages as real matrices of the shrunk coefficients

def inverse_matrices():
    a, b = m.ENGINE_A / 4096, m.ENGINE_B / 4096
    one = numpy.array([[0.5, a, 0.5, b], [0.5, b, -0.5, -a], [0.5, -b, -0.5, a], [0.5, -a, 0.5, -b]])
    eye = numpy.eye(4)
    tap = numpy.kron(one, numpy.kron(eye, eye))
    row = numpy.kron(eye, numpy.kron(eye, one))
    column = numpy.kron(eye, numpy.kron(one, eye))
    first = tap
    second = row @ first
    third = column @ second
    return [("inverse tap", first), ("inverse row", second), ("inverse column", third)]


def rounding_allowance():
    gain = max(sum(abs(k) for k in ks) for ks, _, _ in engine_rows(True)) / 4096
    error, allowance = 0.0, []
    for _ in range(3):
        error = 0.5 + gain * error
        allowance.append(error)
    return allowance


def inverse_bound(matrix, coefficient_max, kept, allowance):
    w = m.shrink_weight(kept)
    shrunk = numpy.array([(c * w + 1024) >> 11 for c in coefficient_max], dtype=float)
    worst = 0.0
    for i in range(64):
        terms = numpy.abs(matrix[i]) * shrunk
        others = numpy.sort(numpy.delete(terms, DC))[::-1][:kept - 1]
        worst = max(worst, terms[DC] + others.sum())
    return int(numpy.ceil(worst + allowance))


# measured values of the bit-exact model

class Meter:
    def __init__(self):
        self.stage = {}
        self.sum_max = 0
        self.weight_max = 0
        self.weight_min = 1 << 30

    def note(self, name, values):
        self.stage[name] = max(self.stage.get(name, 0), max(abs(v) for v in values))

    def block(self, block, thresh):
        for name, axis in (("column", 1), ("row", 2), ("tap", 0)):
            block = m.apply_along(block, axis, False)
            self.note(name, block)
        block, w, _ = m.shrink(block, thresh)
        self.note("shrink", block)
        for name, axis in (("inverse tap", 0), ("inverse row", 2), ("inverse column", 1)):
            block = m.apply_along(block, axis, True)
            self.note(name, block)
        return block, w

    def frame(self, raw, frame_set):
        stabilized = [[m.front_end_pixel(pixel, frame_set) for pixel in row] for row in raw]
        width, height = frame_set.width, frame_set.height
        sums = [[[0] * 4 for _ in range(width)] for _ in range(height)]
        weights = [[0] * width for _ in range(height)]
        for y in range(3, height):
            for x in range(3, width):
                block = [stabilized[y - 3 + r][x - 3 + c][t] for t in range(4) for r in range(4) for c in range(4)]
                values, w = self.block(block, frame_set.thresh)
                for r in range(4):
                    for c in range(4):
                        for t in range(4):
                            sums[y - 3 + r][x - 3 + c][t] += values[m.index(t, r, c)]
                        weights[y - 3 + r][x - 3 + c] += w
        for y in range(height):
            for x in range(width):
                self.sum_max = max(self.sum_max, max(abs(s) for s in sums[y][x]))
                self.weight_max = max(self.weight_max, weights[y][x])
                self.weight_min = min(self.weight_min, weights[y][x])


def vertex_blocks(coefficient):
    """Inputs at the corners of the input box that drive one coefficient to its extremes."""
    a, b = m.ENGINE_A, m.ENGINE_B
    one = numpy.array([[1, 1, 1, 1], [a, b, -b, -a], [1, -1, -1, 1], [b, -a, a, -b]], dtype=float)
    eye = numpy.eye(4)
    tap = numpy.kron(one, numpy.kron(eye, eye))
    row = numpy.kron(eye, numpy.kron(eye, one))
    column = numpy.kron(eye, numpy.kron(one, eye))
    functional = (tap @ row @ column)[coefficient]
    high = [Y_MAX if k > 0 else 0 for k in functional]
    low = [Y_MAX if k < 0 else 0 for k in functional]
    return high, low


def tile(block, width, height):
    return [[tuple(block[m.index(t, y % 4, x % 4)] for t in range(4)) for x in range(width)] for y in range(height)]


def raw_for(stabilized_value):
    return 4095 if stabilized_value else 0


def measure(seed):
    meter = Meter()
    generator = random.Random(seed)
    lowest = [0x0400] * 4

    # full scale with every coefficient kept
    full = m.commit(16, 8, 0, lowest, [0x8000] * 4)
    black = m.commit(16, 8, 0, lowest, [0] * 4)
    meter.frame([[(4095,) * 4] * 16] * 8, full)
    meter.frame([[tuple(4095 * ((x + y + t) % 2) for t in range(4)) for x in range(16)] for y in range(8)], black)
    meter.frame([[tuple(generator.choice((0, 4095)) for _ in range(4)) for _ in range(16)] for _ in range(8)], black)

    # only the DC kept: the largest tap sums
    meter.frame([[(4095,) * 4] * 16] * 8, m.commit(16, 8, 0xFFFFF, lowest, [0x8000] * 4))

    # corner patterns of every coefficient, tiled with period four, at several thresholds
    for coefficient in range(64):
        for vertex in vertex_blocks(coefficient):
            raw = tile([raw_for(v) for v in vertex], 8, 8)
            for thresh in (0, 0x10000, 0x40000, 0xFFFFF):
                meter.frame(raw, m.commit(8, 8, thresh, lowest, [0] * 4))
    return meter


def normalize_ranges():
    r0_max = e_min = r1_min = 1 << 40
    r0_top = e_max = r1_max = 0
    error_max = 0.0
    for weight in range(32, 32768 + 1):
        p, r1 = m.reciprocal(weight)
        mantissa = weight << (15 - p)
        r0 = m.RECIPROCAL_TABLE[(mantissa >> 9) & 63]
        e = (1 << 24) - mantissa * r0
        r0_max, r0_top = min(r0_max, r0), max(r0_top, r0)
        e_min, e_max = min(e_min, e), max(e_max, e)
        r1_min, r1_max = min(r1_min, r1), max(r1_max, r1)
        error_max = max(error_max, abs(r1 / (2 ** (16 + p) / weight) - 1))
    return (r0_max, r0_top), (e_min, e_max), (r1_min, r1_max), error_max


def bits_signed(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-bits", type=int, default=20)
    parser.add_argument("--sum-bits", type=int, default=24)
    parser.add_argument("--sum-fraction", type=int, default=8)
    parser.add_argument("--weight-bits", type=int, default=16)
    parser.add_argument("--min-fraction", type=int, default=4)
    parser.add_argument("--seed", type=int, default=13)
    arguments = parser.parse_args()

    check_rows()
    failures = []

    def verdict(name, ok):
        if not ok:
            failures.append(name)
        return "ok" if ok else "FAIL"

    stage_limit = (1 << (arguments.stage_bits - 1)) - 1

    print("derivation and front end")
    a_values = [(1 << 28) // g for g in (1024, 1025, 65535)]
    b_low = m.THREE_EIGHTHS - ((32767 * m.A_MAX) >> 4)
    b_high = m.THREE_EIGHTHS - ((-32768 * m.A_MAX) >> 4)
    print("  A before saturation  %d to %d, saturated to %d at GAIN 1024  %s" %
          (a_values[2], a_values[0], m.derive(1024, 0)[0], verdict("A", m.derive(1024, 0)[0] <= m.A_MAX)))
    print("  B                    %d to %d, %d bits signed  %s" %
          (b_low, b_high, bits_signed(b_low, b_high), verdict("B", bits_signed(b_low, b_high) <= 32)))
    u_high = m.A_MAX * 4095 + b_high
    print("  A x + B before clamp %d to %d, %d bits signed" % (b_low, u_high, bits_signed(b_low, u_high)))
    print("  y                    0 to %d" % (2 * m.math.isqrt(m.U_MAX)))

    print("forward stages, interval bound over y in [0, %d], limit %d" % (Y_MAX, stage_limit))
    stages = forward_bounds()
    for name, bounds in stages:
        top = max(max(abs(low), abs(high)) for low, high in bounds)
        print("  %-15s %7d  %s" % (name, top, verdict(name, top <= stage_limit)))
    coefficient_max = [max(abs(low), abs(high)) for low, high in stages[-1][1]]

    print("inverse stages, bound over the kept count n, limit %d" % stage_limit)
    allowance = rounding_allowance()
    worst_value = 0
    for (name, matrix), extra in zip(inverse_matrices(), allowance):
        bounds = [(kept, inverse_bound(matrix, coefficient_max, kept, extra)) for kept in range(1, 65)]
        kept, top = max(bounds, key=lambda item: item[1])
        worst_value = top
        print("  %-15s %7d at n = %d  %s" % (name, top, kept, verdict(name, top <= stage_limit)))

    sum_limit = (1 << (arguments.sum_bits - 1)) - 1
    sum_bound = 16 * worst_value
    integer_bits = bits_signed(-(sum_bound >> arguments.sum_fraction) - 1, sum_bound >> arguments.sum_fraction)
    spare = arguments.sum_bits - integer_bits
    print("tap sum bound (16 blocks)  %d, limit %d  %s" % (sum_bound, sum_limit,
                                                             verdict("tap sum", sum_bound <= sum_limit)))
    print("  integer bits with sign %d, so a %d-bit sum can keep %d fraction bits; the format keeps %d  %s" %
          (integer_bits, arguments.sum_bits, spare, arguments.sum_fraction,
           verdict("fraction bits", arguments.min_fraction <= arguments.sum_fraction <= spare)))
    weight_high = 16 * m.shrink_weight(1)
    weight_low = m.shrink_weight(64)
    print("weight sum  %d to %d, limit %d  %s" %
          (weight_low, weight_high, (1 << arguments.weight_bits) - 1,
           verdict("weight sum", weight_high < (1 << arguments.weight_bits) and weight_low >= 32)))

    print("measured on full-scale and corner-pattern frames (seed %d)" % arguments.seed)
    meter = measure(arguments.seed)
    for name in ("column", "row", "tap", "shrink", "inverse tap", "inverse row", "inverse column"):
        print("  %-15s %7d  %s" % (name, meter.stage[name], verdict(name + " measured",
                                                                     meter.stage[name] <= stage_limit)))
    print("  tap sum         %7d  %s" % (meter.sum_max, verdict("tap sum measured", meter.sum_max <= sum_bound)))
    print("  weight sum      %d to %d" % (meter.weight_min, meter.weight_max))

    print("normalize over every weight sum from 32 to 32768")
    (r0_low, r0_high), (e_low, e_high), (r1_low, r1_high), error = normalize_ranges()
    print("  r0  %d to %d, %d bits" % (r0_low, r0_high, r0_high.bit_length()))
    print("  e   %d to %d, %d bits" % (e_low, e_high, e_high.bit_length()))
    print("  r1  %d to %d, %d bits, largest relative error %.2e" % (r1_low, r1_high, r1_high.bit_length(), error))
    product = (sum_limit + 1) * r1_high
    print("  S r1 below 2^%d" % product.bit_length())
    y_square = 65535 * 65535 >> 2
    print("  Y^2 / 4 below 2^%d, GAIN V below 2^%d" %
          (y_square.bit_length(), (0xFFFF * y_square).bit_length()))

    if failures:
        print("range: %d format(s) do not hold: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("range: every format holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
