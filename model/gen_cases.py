#!/usr/bin/env python3
"""Generate the testbench vectors in tests/cases/ from the reference model."""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dnr_model as m

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GAIN = (0x1000,) * 4
DEFAULT_OFFSET = (0,) * 4


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.registers = []
        self.beats = []

    def frame_registers(self, width, height, thresh=0xC00, gains=DEFAULT_GAIN, offsets=DEFAULT_OFFSET):
        registers = (width, height, thresh, tuple(gains), tuple(offsets))
        self.registers.append(registers)
        return m.commit(width, height, thresh, gains, offsets)

    def beat(self, tuser, tlast, taps, gap=0):
        data = 0
        for t, value in enumerate(taps):
            data |= (value & 0xFFF) << (12 * t)
        self.beats.append((gap, tuser, tlast, data))

    def line(self, taps_row, first=False, last=True, gaps=None):
        for x, taps in enumerate(taps_row):
            gap = gaps(x) if gaps else 0
            self.beat(int(first and x == 0), int(last and x == len(taps_row) - 1), taps, gap)

    def frame(self, image, gaps=None, first_gap=0):
        for y, row in enumerate(image):
            start = len(self.beats)
            self.line(row, first=(y == 0), gaps=gaps)
            if y == 0 and first_gap:
                gap, tuser, tlast, data = self.beats[start]
                self.beats[start] = (first_gap, tuser, tlast, data)


# scene content

def scene(width, height, generator, level=1800, swing=1200, noise=60):
    phase = generator.uniform(0, 2 * math.pi)
    taps = [generator.uniform(0.5, 1.0) for _ in range(4)]
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            base = level + swing * math.sin(phase + 0.35 * x + 0.2 * y)
            pixel = tuple(m.clamp(int(round(base * taps[t] + generator.gauss(0, noise))), 0, 4095)
                          for t in range(4))
            row.append(pixel)
        image.append(row)
    return image


def flat(width, height, value):
    return [[(value,) * 4 for _ in range(width)] for _ in range(height)]


def checker(width, height):
    return [[((4095 if (x + y + t) % 2 else 0) for t in range(4)) for x in range(width)]
            for y in range(height)]


# cases

def case_smoke():
    case = Case("smoke", 1)
    case.frame_registers(8, 4)
    case.frame(scene(8, 4, case.random))
    case.frame_registers(16, 8)
    case.frame(scene(16, 8, case.random), first_gap=40)
    return case


def case_backtoback():
    case = Case("backtoback", 2)
    plan = [
        (16, 8, 0x00C00, (0x1000, 0x1000, 0x1000, 0x1000), (0, 0, 0, 0)),
        (8, 6, 0x00400, (0x2000, 0x0C00, 0x1800, 0x0800), (0x0100, 0xFF00, 0x0040, 0)),
        (24, 8, 0x02000, (0x0400, 0x4000, 0x1000, 0xFFFF), (0xFE00, 0x0200, 0x8000, 0x7FFF)),
        (10, 4, 0x00000, (0x1000, 0x1400, 0x0E00, 0x1000), (0x0010, 0, 0xFFF0, 0)),
    ]
    for width, height, thresh, gains, offsets in plan:
        case.frame_registers(width, height, thresh, gains, offsets)
        case.frame(scene(width, height, case.random, noise=120))
    return case


def case_gaps():
    case = Case("gaps", 3)
    mid_row = lambda x: case.random.choice((0, 0, 0, 1, 3, 17))
    case.frame_registers(16, 6)
    case.frame(scene(16, 6, case.random), gaps=mid_row)
    case.frame_registers(16, 6)
    case.frame(scene(16, 6, case.random), gaps=mid_row, first_gap=600)
    case.frame_registers(12, 5, 0x800)
    case.frame(scene(12, 5, case.random), first_gap=2500)
    return case


def case_width10():
    case = Case("width10", 4)
    case.frame_registers(10, 6)
    case.frame(scene(10, 6, case.random))
    case.frame_registers(18, 5, 0x600)
    case.frame(scene(18, 5, case.random))
    return case


def case_irregular():
    case = Case("irregular", 5)
    pixel = lambda: tuple(case.random.randint(1000, 3000) for _ in range(4))
    row = lambda count: [pixel() for _ in range(count)]

    # beats before the first start of frame
    case.beat(0, 0, pixel())
    case.beat(0, 1, pixel(), gap=2)
    case.beat(0, 0, pixel())

    # short and long lines, beats after the last pixel
    case.frame_registers(8, 4)
    case.line(row(8), first=True)
    case.line(row(5))
    case.line(row(11), gaps=lambda x: 4 if x == 9 else 0)
    case.line(row(8))
    case.beat(0, 0, pixel(), gap=3)
    case.beat(0, 1, pixel())

    # early start of frame inside a line
    case.frame_registers(8, 4)
    case.line(row(8), first=True)
    case.line(row(3), last=False)

    # long line without TLAST on the last pixel, early start of frame at the next line
    case.frame_registers(8, 4, 0x400, (0x1800,) * 4, (0x0080,) * 4)
    case.line(row(8), first=True, last=False)
    case.line(row(2))
    case.line(row(8), last=False)

    # start of frame with TLAST, early start of frame while a long line is dropped
    case.frame_registers(8, 4)
    case.beat(1, 1, pixel(), gap=5)
    case.line(row(8), last=False)
    case.line(row(3), last=False)

    # last line without TLAST, then its extra beats outside the frame
    case.frame_registers(8, 4, 0x1000)
    case.line(row(8), first=True)
    case.line(row(8))
    case.line(row(8))
    case.line(row(8), last=False)
    case.beat(0, 0, pixel())
    case.beat(0, 1, pixel())
    return case


def case_fullscale():
    case = Case("fullscale", 6)
    lowest = (0x0400,) * 4
    case.frame_registers(8, 6, 0, lowest, DEFAULT_OFFSET)
    case.frame(checker(8, 6))
    case.frame_registers(8, 4, 0, lowest, (0x8000,) * 4)
    case.frame(flat(8, 4, 4095))
    case.frame_registers(8, 4, 0, lowest, DEFAULT_OFFSET)
    case.frame(flat(8, 4, 0))
    case.frame_registers(8, 6, 0, lowest, DEFAULT_OFFSET)
    case.frame([[tuple(case.random.choice((0, 4095)) for _ in range(4)) for _ in range(8)]
                for _ in range(6)])
    case.frame_registers(8, 4, 0xFFFFF, lowest, (0x8000,) * 4)
    case.frame(flat(8, 4, 4095))
    case.frame_registers(16, 12, 0x10000, lowest, DEFAULT_OFFSET)
    case.frame([[tuple(case.random.choice((0, 4095)) for _ in range(4)) for _ in range(16)]
                for _ in range(12)])
    return case


def case_random():
    case = Case("random", 7)
    generator = case.random
    for _ in range(5):
        width = generator.randrange(7, 33)
        height = generator.randrange(3, 11)
        thresh = generator.choice((0, generator.randrange(0, 0x4000), generator.randrange(0, 0x100000)))
        gains = tuple(generator.choice((generator.randrange(0, 0x10000), generator.randrange(0x0800, 0x2000)))
                      for _ in range(4))
        offsets = tuple(generator.randrange(0, 0x10000) for _ in range(4))
        frame_set = case.frame_registers(width, height, thresh, gains, offsets)
        image = [[tuple(generator.randrange(4096) for _ in range(4)) for _ in range(frame_set.width)]
                 for _ in range(frame_set.height)]
        case.frame(image, gaps=lambda x: generator.choice((0, 0, 0, 0, 2)),
                   first_gap=generator.choice((0, 0, 300)))
    return case


def case_workload():
    case = Case("workload", 8)
    case.frame_registers(640, 5)
    case.frame(scene(640, 5, case.random, noise=90))
    return case


CASES = (case_smoke, case_backtoback, case_gaps, case_width10, case_irregular, case_fullscale, case_random,
         case_workload)


# output

def expected(case):
    frame_sets = [m.commit(*registers) for registers in case.registers]
    beats = [(tuser, tlast, data) for _, tuser, tlast, data in case.beats]
    out, frames, counts = m.run(beats, frame_sets)
    if len(frames) != len(case.registers):
        raise ValueError("%s: %d frames in the input, %d register sets" %
                         (case.name, len(frames), len(case.registers)))

    # the testbench commits a new set after the fifth beat of the frame before
    starts = [i for i, beat in enumerate(beats) if beat[0]] + [len(beats)]
    if any(end - start < 5 for start, end in zip(starts, starts[1:])):
        raise ValueError("%s: a frame has fewer than five input beats" % case.name)
    return out, counts


def write_case(case, folder):
    out, counts = expected(case)
    folder.mkdir(parents=True, exist_ok=True)

    lines = []
    for width, height, thresh, gains, offsets in case.registers:
        words = [width, height, thresh, *gains, *offsets]
        lines.append(" ".join("%08x" % word for word in words))
    (folder / "frames.hex").write_text("\n".join(lines) + "\n")

    lines = ["%04x %x %x %012x" % beat for beat in case.beats]
    (folder / "in.hex").write_text("\n".join(lines) + "\n")

    lines = ["%x %x %016x" % beat for beat in out]
    (folder / "out.hex").write_text("\n".join(lines) + "\n")

    words = [len(case.beats), len(out), len(case.registers), counts.short_lines, counts.long_lines,
             counts.early_sof]
    (folder / "counts.hex").write_text(" ".join("%08x" % word for word in words) + "\n")
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the folder given by --out")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()

    chosen = [make for make in CASES if not arguments.cases or make.__name__[5:] in arguments.cases]
    unknown = set(arguments.cases) - {make.__name__[5:] for make in CASES}
    if unknown:
        parser.error("unknown case: %s" % ", ".join(sorted(unknown)))

    scratch = tempfile.TemporaryDirectory() if arguments.check else None
    target = Path(scratch.name) if scratch else arguments.out
    stale = []
    for make in chosen:
        case = make()
        words = write_case(case, target / case.name)
        print("%-11s in %5d  out %5d  frames %d  short %d  long %d  early %d" % (case.name, *words))
        if scratch:
            for name in ("frames.hex", "in.hex", "out.hex", "counts.hex"):
                committed = arguments.out / case.name / name
                if not committed.exists() or not filecmp.cmp(target / case.name / name, committed, shallow=False):
                    stale.append("%s/%s" % (case.name, name))
    if stale:
        print("gen_cases: %d file(s) differ from the model: %s" % (len(stale), ", ".join(stale)))
        return 1
    if scratch:
        print("gen_cases: every vector file matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
