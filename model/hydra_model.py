"""Bit-exact untimed reference model of HYDRA-SME."""

import argparse
import math
import os
import sys
import zlib
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

PIXEL_MASK = 0x3FFF
WORD_MASK = 0xFFFF
ADDRESS_MASK = 0xFFFFFFFF
PEAK_ENTRIES = 32
PAIR_SLOTS = 32
REGION_COLUMNS = 128
REGION_ROWS = 64
BEAT_BYTES = 16
PAGE_BYTES = 4096
STRENGTH_MAX = (1 << 24) - 1
COST_MAX = 65535
ACCUMULATOR_MAX = 65535
COORDINATE_MASK = (1 << 15) - 1
ANGLE_TURN = 4096
ATAN = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1)
SCALE_FULL = 0
SCALE_HALF = 1

KERNEL_NAMES = (
    "k00", "k10", "k20", "k01", "k11", "k21", "k02", "k12", "k22",
    "m11", "m21", "m12", "m22",
)

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_FRAME_SIZE = 0x010
REG_THRESHOLD = 0x014
REG_RADII = 0x018
REG_SPACING = 0x01C
REG_NORM_SHIFT = 0x020
REG_COST_WEIGHT = 0x024
REG_MISS_COST = 0x028
REG_AVG_WEIGHT = 0x02C
REG_UPSTREAM_TIMEOUT = 0x030
REG_FRAME_BASE = 0x034
REG_FRAME_STRIDE = 0x038
REG_REGION_BASE = 0x03C
REG_KERNEL_FULL = 0x040
REG_KERNEL_HALF = 0x050
REG_BEST_A = 0x080
REG_BEST_B = 0x084
REG_COUNTS = 0x088
REG_FRAME_COUNT = 0x08C
REG_CONFIG = 0x090

ID_VALUE = 0x48534D45
FRAME_SIZE_RESET = 0x08000800

CTRL_ENABLE = 1 << 0
CTRL_FIRST_OF_PLANE = 1 << 1
CTRL_POLARITY = 1 << 2
CTRL_LOAD = 1 << 8

STATUS_BUSY = 1 << 0
STATUS_FRAME_DONE = 1 << 1
STATUS_MISS = 1 << 2
STATUS_UPSTREAM_TIMEOUT = 1 << 3
STATUS_OVERRUN = 1 << 4
STATUS_ABORT = 1 << 5
STATUS_AXI_RD_ERR = 1 << 6
STATUS_AXI_WR_ERR = 1 << 7


def rnd(numerator, denominator):
    if denominator <= 0:
        raise ValueError("rnd needs a positive denominator")
    return (2 * numerator + denominator) // (2 * denominator)


def sat(value, low, high):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


def isqrt(value):
    if value < 0:
        raise ValueError("isqrt of a negative number")
    return math.isqrt(value)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# kernels

def kernel_tuple(kernel):
    if isinstance(kernel, dict):
        missing = [name for name in KERNEL_NAMES if name not in kernel]
        extra = [name for name in kernel if name not in KERNEL_NAMES]
        if missing or extra:
            raise ValueError(f"kernel keys: missing {missing}, unknown {extra}")
        values = tuple(int(kernel[name]) for name in KERNEL_NAMES)
    else:
        values = tuple(int(value) for value in kernel)
        if len(values) != len(KERNEL_NAMES):
            raise ValueError("a kernel has 13 coefficients")
    for name, value in zip(KERNEL_NAMES, values):
        if not -128 <= value <= 127:
            raise ValueError(f"kernel coefficient {name} = {value} is not a signed byte")
    return values


def kernel_dict(kernel):
    return dict(zip(KERNEL_NAMES, kernel_tuple(kernel)))


def kernel_matrices(kernel):
    """Return k[a][b] (a column offset, b row offset) and m[a][b] (a, b in 1..2)."""
    values = kernel_tuple(kernel)
    k = [[values[3 * b + a] for b in range(3)] for a in range(3)]
    m = [[0, 0, 0], [0, values[9], values[11]], [0, values[10], values[12]]]
    return k, m


def pack_kernel(kernel):
    values = kernel_tuple(kernel)
    words = []
    for first in range(0, 16, 4):
        word = 0
        for byte, value in enumerate(values[first:first + 4]):
            word |= (value & 0xFF) << (8 * byte)
        words.append(word)
    return words


def unpack_kernel(words):
    values = []
    for word in words:
        for byte in range(4):
            values.append(to_signed(word >> (8 * byte), 8))
    return tuple(values[:len(KERNEL_NAMES)])


# configuration

@dataclass
class Config:
    enable: bool = False
    first_of_plane: bool = False
    polarity: int = 0
    width: int = 2048
    height: int = 2048
    threshold: int = 0
    nms_radius: int = 0
    excl_radius: int = 0
    spacing_min: int = 0
    spacing_max: int = 0
    norm_shift_full: int = 0
    norm_shift_half: int = 0
    weight_disp: int = 0
    weight_len: int = 0
    weight_angle: int = 0
    miss_cost: int = 0
    avg_weight: int = 0
    upstream_timeout: int = 0
    frame_base: int = 0
    frame_stride: int = 0
    region_base: int = 0
    kernel_full: tuple = (0,) * 13
    kernel_half: tuple = (0,) * 13

    def __post_init__(self):
        self.kernel_full = kernel_tuple(self.kernel_full)
        self.kernel_half = kernel_tuple(self.kernel_half)

    def validate(self):
        self.kernel_full = kernel_tuple(self.kernel_full)
        self.kernel_half = kernel_tuple(self.kernel_half)
        limits = {
            "polarity": 1, "threshold": STRENGTH_MAX, "nms_radius": 255,
            "excl_radius": 255, "spacing_min": 4095, "spacing_max": 4095,
            "norm_shift_full": 31, "norm_shift_half": 31, "weight_disp": 255,
            "weight_len": 255, "weight_angle": 255, "miss_cost": 65535,
            "avg_weight": 255, "upstream_timeout": (1 << 20) - 1,
            "frame_base": ADDRESS_MASK, "frame_stride": 0xFFFF,
            "region_base": ADDRESS_MASK,
        }
        for name, high in limits.items():
            value = getattr(self, name)
            if not 0 <= int(value) <= high:
                raise ValueError(f"{name} = {value} is outside 0..{high}")
        if self.width % 16 or not 32 <= self.width <= 2048:
            raise ValueError(f"width {self.width} is not a multiple of 16 from 32 to 2048")
        if self.height % 2 or not 16 <= self.height <= 2048:
            raise ValueError(f"height {self.height} is not even from 16 to 2048")
        if self.frame_base % BEAT_BYTES or self.frame_stride % BEAT_BYTES:
            raise ValueError("frame_base and frame_stride are multiples of 16")
        if self.region_base % 256:
            raise ValueError("region_base is a multiple of 256")
        # rows that overlap in the frame store would not hold the frame that the model reads
        if self.frame_stride < 2 * self.width:
            raise ValueError("frame_stride is shorter than one row of the frame")
        return self

    def register_writes(self):
        self.validate()
        writes = [
            (REG_FRAME_SIZE, (self.width & 0xFFF) | (self.height & 0xFFF) << 16),
            (REG_THRESHOLD, self.threshold),
            (REG_RADII, self.nms_radius | self.excl_radius << 8),
            (REG_SPACING, self.spacing_min | self.spacing_max << 16),
            (REG_NORM_SHIFT, self.norm_shift_full | self.norm_shift_half << 8),
            (REG_COST_WEIGHT,
             self.weight_disp | self.weight_len << 8 | self.weight_angle << 16),
            (REG_MISS_COST, self.miss_cost),
            (REG_AVG_WEIGHT, self.avg_weight),
            (REG_UPSTREAM_TIMEOUT, self.upstream_timeout),
            (REG_FRAME_BASE, self.frame_base),
            (REG_FRAME_STRIDE, self.frame_stride),
            (REG_REGION_BASE, self.region_base),
        ]
        for base, kernel in ((REG_KERNEL_FULL, self.kernel_full),
                             (REG_KERNEL_HALF, self.kernel_half)):
            for n, word in enumerate(pack_kernel(kernel)):
                writes.append((base + 4 * n, word))

        # ctrl goes last so that the enable bit is written after the settings it enables
        ctrl = (CTRL_ENABLE if self.enable else 0) \
            | (CTRL_FIRST_OF_PLANE if self.first_of_plane else 0) \
            | (CTRL_POLARITY if self.polarity else 0)
        writes.append((REG_CTRL, ctrl))
        return writes

    @classmethod
    def from_registers(cls, registers):
        def read(offset, reset=0):
            return registers.get(offset, reset) & ADDRESS_MASK

        ctrl = read(REG_CTRL)
        frame_size = read(REG_FRAME_SIZE, FRAME_SIZE_RESET)
        radii = read(REG_RADII)
        spacing = read(REG_SPACING)
        norm_shift = read(REG_NORM_SHIFT)
        weights = read(REG_COST_WEIGHT)
        return cls(
            enable=bool(ctrl & CTRL_ENABLE),
            first_of_plane=bool(ctrl & CTRL_FIRST_OF_PLANE),
            polarity=1 if ctrl & CTRL_POLARITY else 0,
            width=frame_size & 0xFFF,
            height=(frame_size >> 16) & 0xFFF,
            threshold=read(REG_THRESHOLD) & STRENGTH_MAX,
            nms_radius=radii & 0xFF,
            excl_radius=(radii >> 8) & 0xFF,
            spacing_min=spacing & 0xFFF,
            spacing_max=(spacing >> 16) & 0xFFF,
            norm_shift_full=norm_shift & 0x1F,
            norm_shift_half=(norm_shift >> 8) & 0x1F,
            weight_disp=weights & 0xFF,
            weight_len=(weights >> 8) & 0xFF,
            weight_angle=(weights >> 16) & 0xFF,
            miss_cost=read(REG_MISS_COST) & 0xFFFF,
            avg_weight=read(REG_AVG_WEIGHT) & 0xFF,
            upstream_timeout=read(REG_UPSTREAM_TIMEOUT) & 0xFFFFF,
            frame_base=read(REG_FRAME_BASE) & 0xFFFFFFF0,
            frame_stride=read(REG_FRAME_STRIDE) & 0xFFF0,
            region_base=read(REG_REGION_BASE) & 0xFFFFFF00,
            kernel_full=unpack_kernel([read(REG_KERNEL_FULL + 4 * n) for n in range(4)]),
            kernel_half=unpack_kernel([read(REG_KERNEL_HALF + 4 * n) for n in range(4)]),
        )


# records

class Candidate(NamedTuple):
    x: int
    y: int
    strength: int
    scale: int
    sw: int
    sx: int
    sy: int


class Peak(NamedTuple):
    valid: bool
    x: int
    y: int
    strength: int
    scale: int
    sw: int
    sx: int
    sy: int


class Centroid(NamedTuple):
    valid: bool
    cx: int
    cy: int
    strength: int


class Pair(NamedTuple):
    ax: int
    ay: int
    bx: int
    by: int
    rank: int
    length: int
    angle: int


class Hypothesis(NamedTuple):
    valid: bool
    ax: int
    ay: int
    bx: int
    by: int
    length: int
    angle: int
    cost: int


class WarpPoint(NamedTuple):
    u: int
    v: int
    sx: int
    sy: int
    x0: int
    fx: int
    x1: int
    y0: int
    fy: int
    y1: int


EMPTY_PEAK = Peak(False, 0, 0, 0, 0, 0, 0, 0)
EMPTY_CENTROID = Centroid(False, 0, 0, 0)
EMPTY_HYPOTHESIS = Hypothesis(False, 0, 0, 0, 0, 0, 0, 0)


# scales and windows

def pixels(frame):
    return [[value & PIXEL_MASK for value in row] for row in frame]


def half_resolution(frame):
    image = pixels(frame)
    result = []
    for y in range(0, len(image) - 1, 2):
        upper = image[y]
        lower = image[y + 1]
        result.append([
            (upper[x] + upper[x + 1] + lower[x] + lower[x + 1] + 2) >> 2
            for x in range(0, len(upper) - 1, 2)
        ])
    return result


def window(image, cx, cy):
    """Return w as rows: window[j + 2][i + 2] = I(cx + i, cy + j)."""
    return [image[cy + j][cx - 2:cx + 3] for j in range(-2, 3)]


def windows(image):
    height = len(image)
    width = len(image[0]) if height else 0
    for cy in range(2, height - 2):
        for cx in range(2, width - 2):
            yield cx, cy, window(image, cx, cy)


# hessian

def hessian(window_rows, kernel, norm_shift):
    k, m = kernel_matrices(kernel)
    sxx = syy = sxy = 0
    for j in range(-2, 3):
        for i in range(-2, 3):
            pixel = window_rows[j + 2][i + 2]
            sxx += k[abs(i)][abs(j)] * pixel
            syy += k[abs(j)][abs(i)] * pixel
            if i and j:
                sxy += sign(i) * sign(j) * m[abs(i)][abs(j)] * pixel
    dxx = (sxx + 64) >> 7
    dyy = (syy + 64) >> 7
    dxy = (sxy + 64) >> 7
    trace = dxx + dyy
    det = dxx * dyy - dxy * dxy
    strength = sat(det >> norm_shift, 0, STRENGTH_MAX)
    return dxx, dyy, dxy, trace, det, strength


def is_candidate(trace, strength, threshold, polarity):
    if strength <= threshold:
        return False
    return trace > 0 if polarity else trace < 0


def detect(image, kernel, norm_shift, threshold, polarity):
    """Return (cx, cy, strength) of every candidate window of one scale, row by row.

    This is the folded form of hessian(), evaluated one row of centres at a time.
    """
    height = len(image)
    width = len(image[0])
    k, m = kernel_matrices(kernel)
    k00, k01, k02 = k[0]
    k10, k11, k12 = k[1]
    k20, k21, k22 = k[2]
    m11, m12 = m[1][1], m[1][2]
    m21, m22 = m[2][1], m[2][2]
    inner = slice(2, width - 2)
    right1, left1 = slice(3, width - 1), slice(1, width - 3)
    right2, left2 = slice(4, width), slice(0, width - 4)
    found = []

    for cy in range(2, height - 2):
        up2, up1, middle, down1, down2 = image[cy - 2:cy + 3]

        # fold rows
        sum1 = [a + b for a, b in zip(up1, down1)]
        sum2 = [a + b for a, b in zip(up2, down2)]
        diff1 = [b - a for a, b in zip(up1, down1)]
        diff2 = [b - a for a, b in zip(up2, down2)]

        # fold columns
        f00 = middle[inner]
        f10 = [a + b for a, b in zip(middle[right1], middle[left1])]
        f20 = [a + b for a, b in zip(middle[right2], middle[left2])]
        f01 = sum1[inner]
        f11 = [a + b for a, b in zip(sum1[right1], sum1[left1])]
        f21 = [a + b for a, b in zip(sum1[right2], sum1[left2])]
        f02 = sum2[inner]
        f12 = [a + b for a, b in zip(sum2[right1], sum2[left1])]
        f22 = [a + b for a, b in zip(sum2[right2], sum2[left2])]
        g11 = [a - b for a, b in zip(diff1[right1], diff1[left1])]
        g21 = [a - b for a, b in zip(diff1[right2], diff1[left2])]
        g12 = [a - b for a, b in zip(diff2[right1], diff2[left1])]
        g22 = [a - b for a, b in zip(diff2[right2], diff2[left2])]

        # products per centre
        cx = 2
        for a00, a10, a20, a01, a11, a21, a02, a12, a22, b11, b21, b12, b22 in zip(
                f00, f10, f20, f01, f11, f21, f02, f12, f22, g11, g21, g12, g22):
            dxx = (k00 * a00 + k10 * a10 + k20 * a20 + k01 * a01 + k11 * a11
                   + k21 * a21 + k02 * a02 + k12 * a12 + k22 * a22 + 64) >> 7
            dyy = (k00 * a00 + k01 * a10 + k02 * a20 + k10 * a01 + k11 * a11
                   + k12 * a21 + k20 * a02 + k21 * a12 + k22 * a22 + 64) >> 7
            dxy = (m11 * b11 + m21 * b21 + m12 * b12 + m22 * b22 + 64) >> 7
            det = dxx * dyy - dxy * dxy
            strength = min(det >> norm_shift, STRENGTH_MAX)
            if strength > threshold:
                trace = dxx + dyy
                if (trace > 0) if polarity else (trace < 0):
                    found.append((cx, cy, strength))
            cx += 1
    return found


# candidate records

def candidate_record(window_rows, polarity):
    """Return (sw, sx, sy) of a window."""
    border = window_rows[0] + window_rows[4] + [window_rows[j][0] for j in (1, 2, 3)] \
        + [window_rows[j][4] for j in (1, 2, 3)]
    background = max(border) if polarity else min(border)
    sw = sx = sy = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            pixel = window_rows[j + 2][i + 2]
            weight = max(0, background - pixel) if polarity else max(0, pixel - background)
            sw += weight
            sx += i * weight
            sy += j * weight
    return sw, sx, sy


def candidate_records(frame, cfg):
    """Return the frame's candidates in the order in which the peak list takes them."""
    full = pixels(frame)
    half = half_resolution(full)
    ordered = []
    for cx, cy, strength in detect(full, cfg.kernel_full, cfg.norm_shift_full,
                                   cfg.threshold, cfg.polarity):
        sw, sx, sy = candidate_record(window(full, cx, cy), cfg.polarity)
        record = Candidate(16 * cx, 16 * cy, strength, SCALE_FULL, sw, sx, sy)
        ordered.append(((cy + 2, cx + 2, SCALE_FULL), record))
    for cx, cy, strength in detect(half, cfg.kernel_half, cfg.norm_shift_half,
                                   cfg.threshold, cfg.polarity):
        sw, sx, sy = candidate_record(window(half, cx, cy), cfg.polarity)
        record = Candidate(32 * cx + 8, 32 * cy + 8, strength, SCALE_HALF, sw, sx, sy)
        ordered.append(((2 * cy + 5, 2 * cx + 5, SCALE_HALF), record))
    ordered.sort(key=lambda item: item[0])
    return [record for _, record in ordered]


# peak list

def empty_peaks():
    return [EMPTY_PEAK] * PEAK_ENTRIES


def apply_candidate(peaks, candidate, radius):
    """Apply one candidate to the peak list in place; return the entry written, or None."""
    reach = 16 * radius
    entry = Peak(True, *candidate)
    matches = [n for n, peak in enumerate(peaks)
               if peak.valid and abs(peak.x - candidate.x) <= reach
               and abs(peak.y - candidate.y) <= reach]
    if matches:
        if all(candidate.strength > peaks[n].strength for n in matches):
            peaks[matches[0]] = entry
            for n in matches[1:]:
                peaks[n] = EMPTY_PEAK
            return matches[0]
        return None

    for n, peak in enumerate(peaks):
        if not peak.valid:
            peaks[n] = entry
            return n

    weakest = 0
    for n, peak in enumerate(peaks):
        if peak.strength < peaks[weakest].strength:
            weakest = n
    if candidate.strength > peaks[weakest].strength:
        peaks[weakest] = entry
        return weakest
    return None


def peak_list(candidates, radius):
    peaks = empty_peaks()
    for candidate in candidates:
        apply_candidate(peaks, candidate, radius)
    return peaks


# centroids

def centroid(entry):
    if not entry.valid:
        return EMPTY_CENTROID
    unit = 16 if entry.scale == SCALE_FULL else 32
    if entry.sw == 0:
        offset_x = offset_y = 0
    else:
        offset_x = rnd(unit * entry.sx, entry.sw)
        offset_y = rnd(unit * entry.sy, entry.sw)
    return Centroid(True, entry.x + offset_x, entry.y + offset_y, entry.strength)


# sideband and exclusion

def sideband_word(ax, ay, bx, by, pair_found, index):
    if not pair_found:
        ax = ay = bx = by = 0
    return ((ax & COORDINATE_MASK)
            | (ay & COORDINATE_MASK) << 15
            | (bx & COORDINATE_MASK) << 30
            | (by & COORDINATE_MASK) << 45
            | (1 if pair_found else 0) << 60
            | (index % 8) << 61)


def decode_sideband(word):
    return {
        "ax": word & COORDINATE_MASK,
        "ay": (word >> 15) & COORDINATE_MASK,
        "bx": (word >> 30) & COORDINATE_MASK,
        "by": (word >> 45) & COORDINATE_MASK,
        "pair": (word >> 60) & 1,
        "frame": (word >> 61) & 7,
    }


def exclusion(centroids, upstream_word, radius):
    """Return one flag per entry; upstream_word is None after a timeout or without a wait."""
    if upstream_word is None or not (upstream_word >> 60) & 1:
        return [False] * len(centroids)
    upstream = decode_sideband(upstream_word)
    markers = ((upstream["ax"], upstream["ay"]), (upstream["bx"], upstream["by"]))
    reach = 16 * radius
    return [
        entry.valid and any(abs(entry.cx - x) <= reach and abs(entry.cy - y) <= reach
                            for x, y in markers)
        for entry in centroids
    ]


# pairing

def cordic_angle(dx, dy):
    x, y, z = dx, dy, 0
    if x < 0:
        x, y, z = -x, -y, 2048
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % ANGLE_TURN


def pair_length(ax, ay, bx, by):
    return isqrt((bx - ax) ** 2 + (by - ay) ** 2)


def insert_pair(table, pair):
    """Offer one pair to the table in place; return the slot taken, or None."""
    if len(table) < PAIR_SLOTS:
        table.append(pair)
        return len(table) - 1
    lowest = 0
    for slot, held in enumerate(table):
        if held.rank <= table[lowest].rank:
            lowest = slot
    if pair.rank > table[lowest].rank:
        table[lowest] = pair
        return lowest
    return None


def pair_table(centroids, excluded, spacing_min, spacing_max):
    low = (16 * spacing_min) ** 2
    high = (16 * spacing_max) ** 2
    table = []
    count = len(centroids)
    for i in range(count - 1):
        first = centroids[i]
        if not first.valid or excluded[i]:
            continue
        for j in range(i + 1, count):
            second = centroids[j]
            if not second.valid or excluded[j]:
                continue
            d2 = (second.cx - first.cx) ** 2 + (second.cy - first.cy) ** 2
            if low <= d2 <= high:
                rank = min(first.strength, second.strength)
                insert_pair(table, Pair(first.cx, first.cy, second.cx, second.cy, rank, 0, 0))
    return [pair._replace(length=pair_length(pair.ax, pair.ay, pair.bx, pair.by),
                          angle=cordic_angle(pair.bx - pair.ax, pair.by - pair.ay))
            for pair in table]


# tracker

def order_cost(hypothesis, ax, ay, bx, by, length, angle, weight_disp, weight_len, weight_angle):
    disp = (abs(ax - hypothesis.ax) + abs(ay - hypothesis.ay)
            + abs(bx - hypothesis.bx) + abs(by - hypothesis.by)) >> 4
    dlen = abs(length - hypothesis.length) >> 4
    delta = (angle - hypothesis.angle) % ANGLE_TURN
    dang = min(delta, ANGLE_TURN - delta)
    t = min(weight_disp * disp + weight_len * dlen + weight_angle * dang, COST_MAX)
    return min(hypothesis.cost + t, COST_MAX)


def pair_candidate(hypotheses, pair, weight_disp, weight_len, weight_angle):
    """Return the hypothesis that a pair becomes, with its cost."""
    orders = (
        (pair.ax, pair.ay, pair.bx, pair.by, pair.angle),
        (pair.bx, pair.by, pair.ax, pair.ay, (pair.angle + 2048) % ANGLE_TURN),
    )
    best = None
    for hypothesis in hypotheses:
        if not hypothesis.valid:
            continue
        for ax, ay, bx, by, angle in orders:
            cost = order_cost(hypothesis, ax, ay, bx, by, pair.length, angle,
                              weight_disp, weight_len, weight_angle)
            if best is None or cost < best[0]:
                best = (cost, ax, ay, bx, by, angle)
    if best is None:
        best = (0, pair.ax, pair.ay, pair.bx, pair.by, pair.angle)
    cost, ax, ay, bx, by, angle = best
    return Hypothesis(True, ax, ay, bx, by, pair.length, angle, cost)


def track(hypotheses, pairs, weight_disp, weight_len, weight_angle, miss_cost, n_hyp=16):
    """Return (lanes, pair_found) after one tracker update."""
    listed = []
    for pair in pairs:
        listed.append((pair_candidate(hypotheses, pair, weight_disp, weight_len, weight_angle),
                       True))
    for hypothesis in hypotheses:
        if hypothesis.valid:
            listed.append((hypothesis._replace(cost=min(hypothesis.cost + miss_cost, COST_MAX)),
                           False))

    survivors = sorted(listed, key=lambda item: item[0].cost)[:n_hyp]
    if not survivors:
        return [EMPTY_HYPOTHESIS] * n_hyp, False
    base = survivors[0][0].cost
    lanes = [entry._replace(cost=entry.cost - base) for entry, _ in survivors]
    lanes += [EMPTY_HYPOTHESIS] * (n_hyp - len(lanes))
    return lanes, survivors[0][1]


# warp

def warp_axis(ax, ay, bx, by, length):
    """Return (ux, uy, cx, cy) of the region's axis and centre."""
    dx = bx - ax
    dy = by - ay
    if length == 0:
        ux, uy = 16384, 0
    else:
        ux = rnd(dx * 16384, length)
        uy = rnd(dy * 16384, length)
    return ux, uy, (ax + bx) << 9, (ay + by) << 9


def warp_geometry(ax, ay, bx, by, length, width, height):
    ux, uy, cx, cy = warp_axis(ax, ay, bx, by, length)
    x_limit = 256 * (width - 1)
    y_limit = 256 * (height - 1)
    points = []
    for v in range(REGION_ROWS):
        b = v - 32
        for u in range(REGION_COLUMNS):
            a = u - 64
            sx = sat((cx + a * ux - b * uy + 32) >> 6, 0, x_limit)
            sy = sat((cy + a * uy + b * ux + 32) >> 6, 0, y_limit)
            x0 = sx >> 8
            y0 = sy >> 8
            points.append(WarpPoint(u, v, sx, sy, x0, sx & 255, min(x0 + 1, width - 1),
                                    y0, sy & 255, min(y0 + 1, height - 1)))
    return points


def row_reads(frame_base, frame_stride, y, x0, x1):
    """Return the (araddr, arlen) reads that bring pixels x0 and x1 of row y."""
    row = frame_base + y * frame_stride
    first = (row + 2 * x0) & ADDRESS_MASK & ~(BEAT_BYTES - 1)
    last = (row + 2 * x1) & ADDRESS_MASK & ~(BEAT_BYTES - 1)
    if first == last:
        return [(first, 0)]
    second = (first + BEAT_BYTES) & ADDRESS_MASK
    if second % PAGE_BYTES == 0:
        return [(first, 0), (second, 0)]
    return [(first, 1)]


def read_list(geometry, frame_base, frame_stride):
    reads = []
    for point in geometry:
        reads += row_reads(frame_base, frame_stride, point.y0, point.x0, point.x1)
        reads += row_reads(frame_base, frame_stride, point.y1, point.x0, point.x1)
    return reads


def interpolate(p00, p10, p01, p11, fx, fy):
    """Return S in Q12.4 from pixels (x0, y0), (x1, y0), (x0, y1), (x1, y1)."""
    top = p00 + ((fx * (p10 - p00) + 128) >> 8)
    bottom = p01 + ((fx * (p11 - p01) + 128) >> 8)
    s = top + ((fy * (bottom - top) + 128) >> 8)
    return s << 2


def accumulate(accumulator, sample, weight, load):
    if load:
        return sample
    if accumulator is None:
        raise RuntimeError("the region is averaged into memory that was never loaded")
    return sat(accumulator + ((weight * (sample - accumulator) + 128) >> 8),
               0, ACCUMULATOR_MAX)


def writeback_bursts(region, region_base):
    bursts = []
    for v, row in enumerate(region):
        beats = []
        for k in range(REGION_COLUMNS // 8):
            beat = 0
            for n, value in enumerate(row[8 * k:8 * k + 8]):
                beat |= (value & WORD_MASK) << (16 * n)
            beats.append(beat)
        bursts.append(((region_base + 256 * v) & ADDRESS_MASK, beats))
    return bursts


def frame_store_beats(frame, frame_base, frame_stride):
    """Return {address: 128-bit beat} of the frame as the frame store holds it."""
    memory = {}
    for y, row in enumerate(frame):
        address = frame_base + y * frame_stride
        for first in range(0, len(row), 8):
            beat = 0
            for n, value in enumerate(row[first:first + 8]):
                beat |= (value & WORD_MASK) << (16 * n)
            memory[(address + 2 * first) & ADDRESS_MASK] = beat
    return memory


def region_checksum(region):
    if region is None:
        return None
    data = b"".join(value.to_bytes(2, "little") for row in region for value in row)
    return zlib.crc32(data)


# block

def upstream_outcome(cfg, upstream, index):
    """Return (word or None, timed out) of the upstream wait of frame index."""
    if cfg.first_of_plane:
        if upstream is not None:
            raise ValueError("a first instance of a plane takes no upstream word")
        return None, False
    if upstream == "timeout":
        return None, True
    if upstream is None or isinstance(upstream, str):
        raise ValueError("upstream is the word that the wait takes, or 'timeout'")
    word = upstream & ((1 << 64) - 1)
    if word >> 61 != index % 8:
        raise ValueError(f"the wait of frame {index} does not take a word of "
                         f"frame count {word >> 61}")
    return word, False


@dataclass
class FrameResult:
    processed: bool = False
    index: Optional[int] = None
    candidates: int = 0
    peaks: list = field(default_factory=list)
    centroids: list = field(default_factory=list)
    excluded: list = field(default_factory=list)
    pairs: list = field(default_factory=list)
    hypotheses: list = field(default_factory=list)
    pair_found: bool = False
    miss: bool = False
    upstream_timeout: bool = False
    sideband: Optional[int] = None
    axis: Optional[tuple] = None
    geometry: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    region: Optional[list] = None
    writeback: list = field(default_factory=list)
    load_used: bool = False
    load_flag: bool = False
    frame_count: int = 0
    status: int = 0
    best_a: int = 0
    best_b: int = 0
    counts: int = 0


class HydraModel:
    def __init__(self, n_hyp=16):
        if not 1 <= n_hyp <= 31:
            raise ValueError("n_hyp must fit the 5-bit CONFIG field")
        self.n_hyp = n_hyp
        self.region = None
        self.reset()

    def reset(self):
        self.hypotheses = [EMPTY_HYPOTHESIS] * self.n_hyp
        self.load_flag = True
        self.frame_counter = 0
        self.stored_sideband = None
        self.sticky = 0
        self.miss = False
        self.best_a = 0
        self.best_b = 0
        self.counts = 0

    def request_load(self):
        self.load_flag = True

    def receive_sideband(self, word):
        self.stored_sideband = word & ((1 << 64) - 1)

    def stored_word_for(self, index):
        """Return the stored sideband word if the wait for frame index would take it."""
        word = self.stored_sideband
        if word is not None and (word >> 61) == index % 8:
            return word
        return None

    def overrun_frame(self):
        self.sticky |= STATUS_OVERRUN
        self.frame_counter += 1

    def abort_frame(self):
        self.sticky |= STATUS_ABORT

    def clear_status(self, bits):
        self.sticky &= ~bits

    def status_register(self):
        return self.sticky | (STATUS_MISS if self.miss else 0)

    def registers(self):
        return {
            REG_ID: ID_VALUE,
            REG_STATUS: self.status_register(),
            REG_BEST_A: self.best_a,
            REG_BEST_B: self.best_b,
            REG_COUNTS: self.counts,
            REG_FRAME_COUNT: self.frame_counter & WORD_MASK,
            REG_CONFIG: self.n_hyp,
        }

    def process_frame(self, cfg, frame, upstream=None):
        cfg.validate()
        if len(frame) != cfg.height or any(len(row) != cfg.width for row in frame):
            raise ValueError(f"the frame is not {cfg.width} x {cfg.height}")
        if not cfg.enable:
            return FrameResult(load_flag=self.load_flag,
                               frame_count=self.frame_counter & WORD_MASK,
                               status=self.status_register())

        index = self.frame_counter
        word, timed_out = upstream_outcome(cfg, upstream, index)

        # front end
        candidates = candidate_records(frame, cfg)
        peaks = peak_list(candidates, cfg.nms_radius)
        self.frame_counter += 1

        # centroids and upstream wait
        centroids = [centroid(entry) for entry in peaks]
        valid_peaks = sum(1 for entry in peaks if entry.valid)
        if timed_out:
            self.sticky |= STATUS_UPSTREAM_TIMEOUT

        # pairing and tracker
        excluded = exclusion(centroids, word, cfg.excl_radius)
        pairs = pair_table(centroids, excluded, cfg.spacing_min, cfg.spacing_max)
        lanes, pair_found = track(self.hypotheses, pairs, cfg.weight_disp, cfg.weight_len,
                                  cfg.weight_angle, cfg.miss_cost, self.n_hyp)
        self.hypotheses = lanes
        best = lanes[0]
        sideband = sideband_word(best.ax, best.ay, best.bx, best.by, pair_found, index)
        self.miss = not pair_found
        self.best_a = (best.ax | best.ay << 16) if best.valid else 0
        self.best_b = (best.bx | best.by << 16) if best.valid else 0
        valid_lanes = sum(1 for lane in lanes if lane.valid)
        self.counts = valid_peaks | len(pairs) << 16 | valid_lanes << 24

        result = FrameResult(
            processed=True, index=index, candidates=len(candidates), peaks=peaks,
            centroids=centroids, excluded=excluded, pairs=pairs, hypotheses=list(lanes),
            pair_found=pair_found, miss=not pair_found, upstream_timeout=timed_out,
            sideband=sideband,
        )

        # warp and write-back
        if pair_found:
            self.warp(cfg, frame, best, result)

        self.sticky |= STATUS_FRAME_DONE
        result.load_flag = self.load_flag
        result.frame_count = self.frame_counter & WORD_MASK
        result.status = self.status_register()
        result.best_a = self.best_a
        result.best_b = self.best_b
        result.counts = self.counts
        return result

    def warp(self, cfg, frame, lane, result):
        load = self.load_flag
        self.load_flag = False
        if not load and self.region is None:
            raise RuntimeError("the region is averaged into memory that was never loaded")
        geometry = warp_geometry(lane.ax, lane.ay, lane.bx, lane.by, lane.length,
                                 cfg.width, cfg.height)
        region = [[None] * REGION_COLUMNS for _ in range(REGION_ROWS)] if load \
            else [row[:] for row in self.region]
        samples = []
        for point in geometry:
            upper = frame[point.y0]
            lower = frame[point.y1]
            sample = interpolate(upper[point.x0] & PIXEL_MASK, upper[point.x1] & PIXEL_MASK,
                                 lower[point.x0] & PIXEL_MASK, lower[point.x1] & PIXEL_MASK,
                                 point.fx, point.fy)
            samples.append((point.u, point.v, sample))
            region[point.v][point.u] = accumulate(region[point.v][point.u], sample,
                                                  cfg.avg_weight, load)
        self.region = region
        result.axis = warp_axis(lane.ax, lane.ay, lane.bx, lane.by, lane.length)
        result.geometry = geometry
        result.reads = read_list(geometry, cfg.frame_base, cfg.frame_stride)
        result.samples = samples
        result.region = [row[:] for row in region]
        result.writeback = writeback_bursts(region, cfg.region_base)
        result.load_used = load


# demonstration

def demo_config(scenes):
    return Config(
        enable=True, first_of_plane=True, polarity=0, width=256, height=256,
        threshold=scenes.DEMO_THRESHOLD, nms_radius=4, excl_radius=4,
        spacing_min=16, spacing_max=120, norm_shift_full=scenes.NORM_SHIFT_FULL,
        norm_shift_half=scenes.NORM_SHIFT_HALF, weight_disp=4, weight_len=4,
        weight_angle=1, miss_cost=400, avg_weight=64, upstream_timeout=1000,
        frame_base=0x10000000, frame_stride=512, region_base=0x20000000,
        kernel_full=scenes.KERNEL_FULL, kernel_half=scenes.KERNEL_HALF,
    )


def run_demo():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import scenes

    cfg = demo_config(scenes)
    frame = scenes.demo_frame()
    model = HydraModel()
    result = model.process_frame(cfg, frame, None)

    print(f"frame {result.index}: {result.candidates} candidates")
    for n, (entry, point) in enumerate(zip(result.peaks, result.centroids)):
        if entry.valid:
            print(f"peak {n:2d}: scale {entry.scale} centre ({entry.x / 16:.1f}, "
                  f"{entry.y / 16:.1f}) centroid ({point.cx / 16:.4f}, {point.cy / 16:.4f}) "
                  f"strength {entry.strength}")
    for slot, pair in enumerate(result.pairs):
        print(f"pair {slot}: A ({pair.ax}, {pair.ay}) B ({pair.bx}, {pair.by}) "
              f"rank {pair.rank} length {pair.length} angle {pair.angle}")
    print(f"pair found {int(result.pair_found)}, sideband 0x{result.sideband:016x}")
    print(f"reads {len(result.reads)}, region crc32 "
          + ("none" if result.region is None else f"0x{region_checksum(result.region):08x}"))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--demo", action="store_true", help="run one synthetic frame")
    arguments = parser.parse_args(argv)
    if not arguments.demo:
        parser.print_help()
        return 2
    run_demo()
    return 0


if __name__ == "__main__":
    sys.exit(main())
