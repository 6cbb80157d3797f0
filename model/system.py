import zlib

import numpy as np

from band import WIDTH, Band, Segment
from corr import SIZE, Config, correlate
from fixed import saturate, trunc_div, wrap

SLOT_LINES = 46
BANDS = 4
MASK32 = 0xFFFFFFFF
STRIP_LINES = 8

KIND_TEXTURE = 0
KIND_FLAT = 1
KIND_SATURATED = 2
KIND_NOISE = 3

CTRL = 0x004
SMP_LINE = 0x010
SMP_U0 = 0x014
SMP_V0 = 0x018
SMP_DU = 0x01C
SMP_DV = 0x020
SMP_PUSH = 0x024
CORR_WIN_X = 0x040
CORR_AC_MIN = 0x044
CORR_PR_MIN = 0x048
CORR_FLOOR = 0x04C
CORR_STEP = 0x050

CTRL_RUN = 1
CTRL_CORR_EN = 2
CTRL_CORR_BAND = 2

RESET_VALUES = {
    CORR_WIN_X: 496,
    CORR_AC_MIN: 0x0000_1000,
    CORR_PR_MIN: 0x0000_0800,
    CORR_FLOOR: 0x0000_0040,
    CORR_STEP: 0x0200_0200,
}


def texture(x, y):
    x = np.asarray(x, dtype=np.int64).astype(np.uint64) & MASK32
    y = np.asarray(y, dtype=np.int64).astype(np.uint64) & MASK32
    h = ((x * np.uint64(0x9E3779B1)) ^ (y * np.uint64(0x85EBCA77))) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    h ^= h >> np.uint64(12)
    return (h & np.uint64(0xFFFF)).astype(np.int64)


def source_image(band, kind, ex, ey):
    def rows(count):
        y, x = np.mgrid[0:count, 0:WIDTH].astype(np.int64)
        if kind == KIND_TEXTURE:
            return texture(x + ex, y + ey)
        if kind == KIND_FLAT:
            return np.full((count, WIDTH), 20000, dtype=np.int64)
        if kind == KIND_SATURATED:
            return np.full((count, WIDTH), 65535, dtype=np.int64)
        if kind == KIND_NOISE:
            return texture(x + 7919, y + 104729 + band)
        raise ValueError(f"unknown image kind {kind}")
    return rows


def signed32(word):
    return wrap(word & MASK32, 32)


def segment_words(sample, following):
    line, u0, v0, du, dv = sample
    next_line, next_u0, next_v0, next_du, next_dv = following
    count = (next_line - line) & 0xFFFF
    if count == 0:
        raise ValueError("two samples on one line")
    return [
        u0,
        v0,
        du,
        dv,
        saturate(trunc_div((next_u0 - u0) << 8, count), 32),
        saturate(trunc_div((next_v0 - v0) << 8, count), 32),
        saturate(trunc_div((next_du - du) << 8, count), 32),
        saturate(trunc_div((next_dv - dv) << 8, count), 32),
        (((next_line - 1) & 0xFFFF) << 16) | (line & 0xFFFF),
    ]


def segments(samples):
    return [Segment(segment_words(samples[k], samples[k + 1])) for k in range(len(samples) - 1)]


def line_crc(pixels):
    return zlib.crc32(pixels.astype("<u2").tobytes()) & MASK32


def slot_band(slot, corr_band):
    return corr_band if corr_band else 1 + slot % 3


def pack16(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


class Case:
    def __init__(self, name, lines, images, samples, ctrl, config=None):
        self.name = name
        self.lines = lines
        self.images = images
        self.samples = samples
        self.ctrl = ctrl
        self.config = dict(config or {})

    @property
    def corr_enabled(self):
        return bool(self.ctrl & CTRL_CORR_EN)

    @property
    def corr_band(self):
        return (self.ctrl >> CTRL_CORR_BAND) & 3

    def register(self, address):
        return self.config.get(address, RESET_VALUES[address])

    def corr_config(self):
        step = self.register(CORR_STEP)
        return Config(
            ac_min=self.register(CORR_AC_MIN),
            pr_min=self.register(CORR_PR_MIN) & 0xFFFF,
            floor=self.register(CORR_FLOOR) & 0xFFFFFF,
            step_u=step & 0xFFFF,
            step_v=(step >> 16) & 0xFFFF,
        )

    @property
    def window_x(self):
        return self.register(CORR_WIN_X) & 0x3FF

    def writes(self):
        result = []
        for band in range(BANDS):
            for line, u0, v0, du, dv in self.samples[band]:
                result += [
                    (SMP_LINE, line & 0xFFFF),
                    (SMP_U0, u0 & MASK32),
                    (SMP_V0, v0 & MASK32),
                    (SMP_DU, du & MASK32),
                    (SMP_DV, dv & MASK32),
                    (SMP_PUSH, band),
                ]
        result += [(address, value & MASK32) for address, value in sorted(self.config.items())]
        result.append((CTRL, self.ctrl))
        return result


class SlotRecord:
    def __init__(self, slot, band):
        self.slot = slot
        self.band = band
        self.result = None
        self.cause = 0
        self.target = 0
        self.last = 0
        self.issued_line = None
        self.rows = ([], [])


class Run:
    def __init__(self, case):
        self.case = case
        self.config = case.corr_config()
        self.bands = [Band(source_image(b, *case.images[b])) for b in range(BANDS)]
        self.pending_segments = [segments(case.samples[b]) for b in range(BANDS)]
        self.outputs = [[] for _ in range(BANDS)]
        self.crcs = []
        self.slots = []
        self.targets = [(0, 0)] * BANDS
        self.cause = 0
        self.last = 0
        self.needed = []

    def feed_segments(self):
        for band, queue in zip(self.bands, self.pending_segments):
            if queue and band.shadow_free():
                band.load(queue.pop(0))

    def issue(self, record, line):
        result = record.result
        if result.accepted:
            tu, tv = self.targets[record.band]
            tu = saturate(tu + result.step_u, 16)
            tv = saturate(tv + result.step_v, 16)
            self.targets[record.band] = (tu, tv)
            self.bands[record.band].set_target(tu, tv)
            self.last = pack16(result.residual_u, result.residual_v)
        self.cause = result.cause
        tu, tv = self.targets[record.band]
        record.cause = self.cause
        record.target = pack16(tu, tv)
        record.last = self.last
        record.issued_line = line

    def run(self):
        case = self.case
        capture = None
        finished = None
        for y in range(case.lines):
            self.feed_segments()
            for band in self.bands:
                band.line_start(y)
            self.check_limits(y)

            # slot boundary: the finished slot's result rides on this line start
            if y % SLOT_LINES == 0:
                if finished is not None:
                    self.issue(finished, y)
                    finished = None
                if case.corr_enabled:
                    slot = y // SLOT_LINES
                    capture = SlotRecord(slot, slot_band(slot, case.corr_band))
                    self.slots.append(capture)

            pixels = [band.line() for band in self.bands]
            for b in range(BANDS):
                self.outputs[b].append(pixels[b])
            self.crcs.append([line_crc(p) for p in pixels])

            # patch capture
            if capture is not None and y - capture.slot * SLOT_LINES < SIZE:
                x0 = case.window_x
                capture.rows[0].append(pixels[0][x0:x0 + SIZE])
                capture.rows[1].append(pixels[capture.band][x0:x0 + SIZE])
                if len(capture.rows[0]) == SIZE:
                    capture.result = correlate(np.array(capture.rows[0]), np.array(capture.rows[1]), self.config)
                    finished = capture
                    capture = None

            self.feed_segments()
        return self

    def check_limits(self, y):
        needed = []
        for index, band in enumerate(self.bands):
            if not (1 << 31) <= band.du <= 3 << 31:
                raise RuntimeError(f"band {index} line {y}: du outside 0.5 to 1.5")
            if abs(1023 * band.dv) >= 2 << 32:
                raise RuntimeError(f"band {index} line {y}: vertical skew of two lines or more")
            if not 0 <= band.active.dv0 <= 2 << 24:
                raise RuntimeError(f"band {index} line {y}: dv0 outside 0 to 2")
            needed.append(band.needed_lines())
        self.needed.append(needed)

        # lines held for this line and the one before, plus one being written
        if y > 0:
            for index, ((low, _), (next_low, next_high)) in enumerate(zip(self.needed[-2], needed)):
                if next_high - min(low, next_low) + 1 > STRIP_LINES - 1:
                    raise RuntimeError(f"band {index} line {y}: needs more lines than the strip buffer holds")

    def checked_slots(self):
        return [record for record in self.slots if record.issued_line is not None]


def run(case):
    return Run(case).run()
