import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dnr_model as m


def test_engine_hand_values():
    assert m.engine_forward(100, 200, 300, 400) == (500, -223, 0, -16)
    assert m.engine_inverse(500, -223, 0, -16) == (100, 200, 300, 400)


def test_engine_saturates():
    top = (1 << 19) - 1
    assert m.engine_forward(top, top, top, top) == (top, 0, 0, 0)
    assert m.engine_forward(-top - 1, -top - 1, -top - 1, -top - 1)[0] == -top - 1
    assert m.engine_inverse(top, top, top, 0)[0] == top


def test_engine_round_trip():
    # a^2 + b^2 is 2^23 + 32, so the gain error adds a second LSB above about 2^17
    generator = random.Random(7)
    for low, high, limit in ((0, 65534, 1), (-200000, 200000, 2)):
        for _ in range(5000):
            values = [generator.randint(low, high) for _ in range(4)]
            back = m.engine_inverse(*m.engine_forward(*values))
            assert max(abs(a - b) for a, b in zip(values, back)) <= limit, values


def test_block_round_trip_without_shrink():
    generator = random.Random(11)
    block = [generator.randint(0, 65534) for _ in range(64)]
    back = m.block_inverse(m.block_forward(block))
    assert max(abs(a - b) for a, b in zip(block, back)) <= 3


def test_shared_column_matches_block_forward():
    generator = random.Random(3)
    block = [generator.randint(0, 65534) for _ in range(64)]
    columns = [m.column_transform([[block[m.index(t, r, c)] for r in range(4)] for t in range(4)])
               for c in range(4)]
    assert m.block_forward_rest(m.block_from_columns(columns)) == m.block_forward(block)


def test_derivation():
    assert m.derive(0x1000, 0) == (65536, 24576)
    assert m.derive(0x2000, 1600) == (32768, 24576 - 3276800)
    assert m.derive(512, 0xFFF0) == (262143, 24576 + 262143)
    frame_set = m.commit(641, 3, 0x1FFFFF, [0, 0x1000, 0x2000, 0xFFFF], [0, 0x8000, 16, 0])
    assert (frame_set.width, frame_set.height, frame_set.thresh) == (640, 4, 0xFFFFF)
    assert frame_set.gain == (1024, 0x1000, 0x2000, 0xFFFF)
    assert frame_set.offset == (0, -32768, 16, 0)
    assert m.commit(9, 481, 0, [0x1000] * 4, [0] * 4).width == 8
    assert m.commit(9, 481, 0, [0x1000] * 4, [0] * 4).height == 480


def test_front_end():
    assert m.front_end(100, 65536, 24576) == 5128
    assert m.front_end(0, 65536, 24576) == 312
    assert m.front_end(4095, 262143, 1 << 30) == 65534
    assert m.front_end(0, 4096, -(1 << 29)) == 0


def test_shrink_weight():
    assert m.shrink_weight(1) == 2048
    assert m.shrink_weight(3) == 683
    assert m.shrink_weight(7) == 293
    assert m.shrink_weight(64) == 32


def test_shrink_keeps_dc():
    block = [5] + [10, -10, 9, -9] + [0] * 59
    out, w, kept = m.shrink(block, 10)
    assert kept == 3 and w == 683
    assert out[:5] == [(5 * 683 + 1024) >> 11, (10 * 683 + 1024) >> 11, (-10 * 683 + 1024) >> 11, 0, 0]


def test_normalize():
    assert m.reciprocal(2048) == (11, 65532)
    assert m.normalize(12800, 2048) == 12799
    assert m.normalize(0xFFFF9C, 2048) == 0
    assert m.normalize(0x7FFFFF, 32) == 65535
    assert m.to_tap(5128, 4096, 0) == 1599
    assert m.to_tap(0, 4096, 0) == 0
    assert m.to_tap(65535, 0xFFFF, 0x7FFF) == 65535


def test_flat_frame():
    frame_set = m.commit(8, 4, 0xC00, [0x1000] * 4, [0] * 4)
    raw = [[(1000, 2000, 3000, 4095)] * 8 for _ in range(4)]
    out = m.denoise_frame(raw, frame_set)
    for row in out:
        for pixel in row:
            assert all(abs(pixel[t] - 16 * raw[0][0][t]) <= 40 for t in range(4))


def test_input_rules():
    frame_set = m.commit(8, 4, 0xC00, [0x1000] * 4, [0] * 4)
    beats = [(0, 0, 5)]
    beats += [(1, 0, 1)] + [(0, 0, 2)] * 6 + [(0, 1, 3)]
    beats += [(0, 0, 4)] * 3 + [(0, 1, 5)]
    beats += [(0, 0, 6)] * 8 + [(0, 0, 7), (0, 1, 8)]
    beats += [(0, 0, 9)] * 2
    beats += [(1, 1, 10)] + [(0, 1, 11)] * 3 + [(0, 0, 12)]
    frames, counts = m.issue_frames(beats, [frame_set])
    assert (counts.short_lines, counts.long_lines, counts.early_sof) == (5, 1, 1)
    first = [[pixel[0] for pixel in row] for row in frames[0].pixels]
    assert first == [[1, 2, 2, 2, 2, 2, 2, 3], [4, 4, 4, 5, 5, 5, 5, 5], [6] * 8, [9] * 8]
    second = [[pixel[0] for pixel in row] for row in frames[1].pixels]
    assert second == [[10] * 8, [11] * 8, [11] * 8, [11] * 8]
    assert frames[1].complete


def test_output_beats():
    frame_set = m.commit(8, 4, 0, [0x1000] * 4, [0] * 4)
    beats = [(int(i == 0), int(i % 8 == 7), 0x123456789ABC) for i in range(32)]
    out, frames, _ = m.run(beats, [frame_set])
    assert len(out) == 32 and len(frames) == 1
    assert [b[0] for b in out] == [1] + [0] * 31
    assert [b[1] for b in out] == [int(i % 8 == 7) for i in range(32)]


def main():
    failed = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d of %d tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
