"""Bit-exact reference model of the Dyersburgite-DNR denoiser, in plain integers."""

import math
from dataclasses import dataclass, field

TAPS = 4

ENGINE_A = 2676
ENGINE_B = 1108
STAGE_MIN = -(1 << 19)
STAGE_MAX = (1 << 19) - 1

SUM_BITS = 24
SUM_MASK = (1 << SUM_BITS) - 1

GAIN_MIN = 1024
A_MAX = (1 << 18) - 1
THREE_EIGHTHS = 24576
U_MAX = (1 << 30) - 1

RESET_REGISTERS = (640, 480, 0x00C00, (0x1000,) * TAPS, (0,) * TAPS)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# configuration set

def derive(gain, offset):
    """Return (A, B) for one tap from the GAIN and OFFSET register values."""
    g = max(gain & 0xFFFF, GAIN_MIN)
    # 2^28 / 1024 is 2^18, one past the 18-bit A, so A saturates at GAIN 1024.
    a = min((1 << 28) // g, A_MAX)
    b = THREE_EIGHTHS - ((signed(offset, 16) * a) >> 4)
    return a, b


@dataclass(frozen=True)
class FrameSet:
    width: int
    height: int
    thresh: int
    gain: tuple
    offset: tuple
    a: tuple
    b: tuple


def commit(width, height, thresh, gains, offsets):
    """Limit a written register set and derive A and B, as a write of COMMIT does."""
    width = clamp((width & 0x3FF) & ~1, 8, 640)
    height = clamp(height & 0x1FF, 4, 480)
    thresh &= 0xFFFFF
    gains = tuple(max(g & 0xFFFF, GAIN_MIN) for g in gains)
    offsets = tuple(signed(o, 16) for o in offsets)
    derived = [derive(g, o) for g, o in zip(gains, offsets)]
    return FrameSet(width, height, thresh, gains, offsets,
                    tuple(d[0] for d in derived), tuple(d[1] for d in derived))


def reset_set():
    return commit(*RESET_REGISTERS)


# front end

def front_end(x, a, b):
    """Stabilized tap y (Q8.8) of a raw 12-bit tap x."""
    u = clamp(a * (x & 0xFFF) + b, 0, U_MAX)
    return 2 * math.isqrt(u)


def front_end_pixel(taps, frame_set):
    return tuple(front_end(taps[t], frame_set.a[t], frame_set.b[t]) for t in range(TAPS))


# four-point engine

def saturate(value):
    return clamp(value, STAGE_MIN, STAGE_MAX)


def engine_forward(x0, x1, x2, x3):
    s0 = x0 + x3
    s1 = x1 + x2
    d0 = x0 - x3
    d1 = x1 - x2
    return (saturate((s0 + s1 + 1) >> 1),
            saturate((ENGINE_A * d0 + ENGINE_B * d1 + 2048) >> 12),
            saturate((s0 - s1 + 1) >> 1),
            saturate((ENGINE_B * d0 - ENGINE_A * d1 + 2048) >> 12))


def engine_inverse(x0, x1, x2, x3):
    e0 = x0 + x2
    e1 = x0 - x2
    p0 = ENGINE_A * x1 + ENGINE_B * x3
    p1 = ENGINE_B * x1 - ENGINE_A * x3
    return (saturate((2048 * e0 + p0 + 2048) >> 12),
            saturate((2048 * e1 + p1 + 2048) >> 12),
            saturate((2048 * e1 - p1 + 2048) >> 12),
            saturate((2048 * e0 - p0 + 2048) >> 12))


def engine(values, inverse=False):
    return (engine_inverse if inverse else engine_forward)(*values)


# block transform
#
# A block is a flat list of 64 values, v[t][r][c] at index t*16 + r*4 + c.

def index(t, r, c):
    return t * 16 + r * 4 + c


def apply_along(block, axis, inverse):
    out = list(block)
    for i in range(4):
        for j in range(4):
            if axis == 0:
                places = [index(k, i, j) for k in range(4)]
            elif axis == 1:
                places = [index(i, k, j) for k in range(4)]
            else:
                places = [index(i, j, k) for k in range(4)]
            result = engine([block[p] for p in places], inverse)
            for p, v in zip(places, result):
                out[p] = v
    return out


def column_transform(column):
    """Forward transform along r of one column: column[t][r] gives out[t][r]."""
    return [list(engine_forward(*column[t])) for t in range(TAPS)]


def block_from_columns(columns):
    """Assemble a block from four column-transformed columns, c = 0 to 3."""
    block = [0] * 64
    for c in range(4):
        for t in range(TAPS):
            for r in range(4):
                block[index(t, r, c)] = columns[c][t][r]
    return block


def block_forward(block):
    block = apply_along(block, 1, False)
    block = apply_along(block, 2, False)
    return apply_along(block, 0, False)


def block_forward_rest(block):
    """Row and tap transforms of a block whose columns are already transformed."""
    return apply_along(apply_along(block, 2, False), 0, False)


def block_inverse(block):
    block = apply_along(block, 0, True)
    block = apply_along(block, 2, True)
    return apply_along(block, 1, True)


# shrink

def shrink_weight(kept):
    """Weight w (Q1.11) for a block with `kept` surviving coefficients, 1 to 64."""
    if not 1 <= kept <= 64:
        raise ValueError("kept count out of range: %d" % kept)
    return (4096 // kept + 1) // 2


def shrink(block, thresh):
    """Return (weighted coefficients, w, n) after the hard threshold."""
    keep = [i == 0 or abs(v) >= thresh for i, v in enumerate(block)]
    kept = sum(keep)
    w = shrink_weight(kept)
    out = [(v * w + 1024) >> 11 if k else 0 for v, k in zip(block, keep)]
    return out, w, kept


def denoise_block(block, thresh):
    """Forward, shrink and inverse of one block of stabilized taps; returns (values, w)."""
    coefficients, w, _ = shrink(block_forward(block), thresh)
    return block_inverse(coefficients), w


# normalize

RECIPROCAL_TABLE = tuple((1 << 23) // ((1 << 15) + 512 * k + 256) for k in range(64))


def reciprocal(weight_sum):
    """Return (p, r1) for a weight sum of at least 32."""
    if not 32 <= weight_sum <= 0xFFFF:
        raise ValueError("weight sum out of range: %d" % weight_sum)
    p = weight_sum.bit_length() - 1
    m = weight_sum << (15 - p)
    r0 = RECIPROCAL_TABLE[(m >> 9) & 63]
    e = (1 << 24) - m * r0
    return p, (r0 * e) >> 15


def normalize(tap_sum, weight_sum):
    """Stabilized value Y (Q8.8) from a 24-bit tap sum and the weight sum."""
    p, r1 = reciprocal(weight_sum)
    s = signed(tap_sum, SUM_BITS)
    return clamp((s * r1 + (1 << (p + 4))) >> (p + 5), 0, 65535)


def to_tap(y, gain, offset):
    """Inverse transform of Y to an output tap (Q12.4) with the committed GAIN and OFFSET."""
    v = ((y * y) >> 2) - THREE_EIGHTHS
    return clamp(((gain * v + (1 << 23)) >> 24) + signed(offset, 16), 0, 65535)


def normalize_pixel(tap_sums, weight_sum, frame_set):
    """Four output taps of one pixel from its four tap sums and its weight sum."""
    return tuple(to_tap(normalize(tap_sums[t], weight_sum), frame_set.gain[t], frame_set.offset[t])
                 for t in range(TAPS))


# frame

def frame_sums(stabilized, frame_set):
    """Tap sums (24-bit, wrapped) and weight sums of a frame of stabilized taps [y][x][t]."""
    width, height = frame_set.width, frame_set.height
    sums = [[[0] * TAPS for _ in range(width)] for _ in range(height)]
    weights = [[0] * width for _ in range(height)]

    columns = {}
    for y in range(3, height):
        for x in range(width):
            column = [[stabilized[y - 3 + r][x][t] for r in range(4)] for t in range(TAPS)]
            columns[(x, y)] = column_transform(column)

    for y in range(3, height):
        for x in range(3, width):
            block = block_from_columns([columns[(x - 3 + c, y)] for c in range(4)])
            coefficients, w, _ = shrink(block_forward_rest(block), frame_set.thresh)
            values = block_inverse(coefficients)
            for r in range(4):
                for c in range(4):
                    pixel = sums[y - 3 + r][x - 3 + c]
                    for t in range(TAPS):
                        pixel[t] = (pixel[t] + values[index(t, r, c)]) & SUM_MASK
                    weights[y - 3 + r][x - 3 + c] += w
    return sums, weights


def denoise_frame(raw, frame_set):
    """Output taps [y][x][t] (Q12.4) of a frame of raw taps [y][x][t]."""
    stabilized = [[front_end_pixel(pixel, frame_set) for pixel in row] for row in raw]
    sums, weights = frame_sums(stabilized, frame_set)
    return [[normalize_pixel(sums[y][x], weights[y][x], frame_set)
             for x in range(frame_set.width)] for y in range(frame_set.height)]


# input rules

@dataclass
class Counts:
    short_lines: int = 0
    long_lines: int = 0
    early_sof: int = 0


@dataclass
class Frame:
    frame_set: FrameSet
    pixels: list = field(default_factory=list)

    @property
    def complete(self):
        return len(self.pixels) == self.frame_set.height


def unpack_taps(data):
    return tuple((data >> (12 * t)) & 0xFFF for t in range(TAPS))


def pack_taps(taps):
    value = 0
    for t in range(TAPS):
        value |= (taps[t] & 0xFFFF) << (16 * t)
    return value


def issue_frames(beats, frame_sets):
    """Apply the input rules to beats (tuser, tlast, tdata) and return (frames, counts).

    Frame k takes frame_sets[k], or the last entry when the list is shorter.
    Each frame holds exactly WIDTH x HEIGHT raw pixels in raster order.
    """
    frames = []
    counts = Counts()
    current = None
    row = []
    dropping = False
    counted_long = False

    def finish_line():
        current.pixels.append(row)
        return current.complete

    for tuser, tlast, data in beats:
        taps = unpack_taps(data)

        if tuser:
            if current is not None:
                counts.early_sof += 1
                last = row[-1] if row else current.pixels[-1][-1]
                width, height = current.frame_set.width, current.frame_set.height
                row.extend([last] * (width - len(row)))
                current.pixels.append(row)
                while len(current.pixels) < height:
                    current.pixels.append([last] * width)
            sets = frame_sets[len(frames)] if len(frames) < len(frame_sets) else frame_sets[-1]
            current = Frame(sets)
            frames.append(current)
            row = []
            dropping = False
        elif current is None:
            continue
        elif dropping:
            if not counted_long:
                counts.long_lines += 1
                counted_long = True
            if tlast:
                dropping = False
            continue

        width = current.frame_set.width
        row.append(taps)
        if len(row) < width and tlast:
            counts.short_lines += 1
            row.extend([taps] * (width - len(row)))
        if len(row) == width:
            dropping = not tlast
            counted_long = False
            complete = finish_line()
            row = []
            if complete:
                current = None
                dropping = False
    return frames, counts


def frame_beats(frame):
    """Output beats (tuser, tlast, tdata) of one issued frame."""
    out = denoise_frame(frame.pixels, frame.frame_set)
    width = frame.frame_set.width
    beats = []
    for y, row in enumerate(out):
        for x, taps in enumerate(row):
            beats.append((int(x == 0 and y == 0), int(x == width - 1), pack_taps(taps)))
    return beats


def run(beats, frame_sets):
    """Output beats of a stream of input beats (tuser, tlast, tdata), and the input counts.

    frame_sets lists one FrameSet per input frame, in order (see commit()).
    """
    frames, counts = issue_frames(beats, frame_sets)
    if frames and not frames[-1].complete:
        # the block emits nothing more of a frame that its input leaves unfinished
        raise ValueError("the last frame is incomplete at the end of the input")
    out = []
    for frame in frames:
        out.extend(frame_beats(frame))
    return out, frames, counts
