#!/usr/bin/env python3
"""How close the engine outputs come to the 20-bit saturation limits, from bounds and from the model.

The bounds are those of range.py, taken with their sign: the forward stages as intervals over every block of
operands in [0, YMAX] (exact per coefficient, with the rounding of each engine), the inverse stages as the
magnitude bound over every kept count n. YMAX is 65534 (the front end's largest y) and 65535 (any 16-bit column
operand, which the pool zero-extends). Exit status 1 if any bound reaches a limit.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dnr_model as m
import range as r


def bounds(y_max):
    r.Y_MAX = y_max
    rows = []
    stages = r.forward_bounds()
    for name, b in stages:
        rows.append((name, min(low for low, _ in b), max(high for _, high in b)))
    coefficient_max = [max(abs(low), abs(high)) for low, high in stages[-1][1]]
    for (name, matrix), extra in zip(r.inverse_matrices(), r.rounding_allowance()):
        top = max(r.inverse_bound(matrix, coefficient_max, kept, extra) for kept in range(1, 65))
        rows.append((name, -top, top))
    return rows


def attained():
    """Run the model on the blocks that reach the forward extremes, counting clipped engine outputs."""
    clipped = []
    plain = m.saturate

    def watch(value):
        if plain(value) != value:
            clipped.append(value)
        return plain(value)

    m.saturate = watch
    try:
        seen = {}
        top = [r.Y_MAX] * 64
        low_index = min(range(64), key=lambda i: r.forward_bounds()[-1][1][i][0])
        _, low_vertex = r.vertex_blocks(low_index)
        for label, block in (("all operands at YMAX", top), ("vertex of coefficient %d" % low_index, low_vertex)):
            for name, axis in (("column", 1), ("row", 2), ("tap", 0)):
                block = m.apply_along(block, axis, False)
            seen[label] = (min(block), max(block))
            for thresh in (0, 0xFFFFF):
                coefficients, _, _ = m.shrink(block, thresh)
                m.block_inverse(coefficients)
    finally:
        m.saturate = plain
    return seen, clipped


def main():
    failures = 0
    print("engine outputs before saturation, limits %d and %d" % (m.STAGE_MIN, m.STAGE_MAX))
    for y_max in (65534, 65535):
        print("operands in [0, %d]" % y_max)
        for name, low, high in bounds(y_max):
            ok = m.STAGE_MIN < low and high < m.STAGE_MAX
            failures += not ok
            print("  %-15s %8d to %7d   %7d above the negative limit, %7d below the positive one  %s" %
                  (name, low, high, low - m.STAGE_MIN, m.STAGE_MAX - high, "ok" if ok else "REACHES A LIMIT"))
    r.Y_MAX = 65534
    seen, clipped = attained()
    print("attained by the model (operands in [0, 65534])")
    for label, (low, high) in seen.items():
        print("  %-30s tap stage %8d to %7d" % (label, low, high))
    print("  engine outputs clipped by saturate: %d" % len(clipped))
    failures += bool(clipped)
    if failures:
        print("saturation_margin: a limit is reachable")
        return 1
    print("saturation_margin: no engine output reaches either saturation limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
