import numpy as np

from coef import table
from fixed import wrap

WIDTH = 1024
COEF = np.array(table(), dtype=np.int64)
COLUMNS = np.arange(WIDTH, dtype=np.int64)
TAP_OFFSETS = np.arange(4, dtype=np.int64) - 1
STEP_LIMIT = 128


def clamp(value, low, high):
    return max(low, min(high, value))


class Segment:
    def __init__(self, words):
        self.words = list(words)
        self.u0, self.v0, self.du, self.dv, self.du0, self.dv0, self.ddu, self.ddv = self.words[:8]
        self.first = self.words[8] & 0xFFFF
        self.last = (self.words[8] >> 16) & 0xFFFF

    def covers(self, y):
        return self.first <= y <= self.last


class Band:
    def __init__(self, source):
        self.source = source
        self.rows = np.zeros((0, WIDTH), dtype=np.int64)
        self.active = None
        self.shadow = None
        self.u0 = 0
        self.v0 = 0
        self.du = 0
        self.dv = 0
        self.target_u = 0
        self.target_v = 0
        self.applied_u = 0
        self.applied_v = 0

    def load(self, segment):
        if self.shadow is not None:
            raise RuntimeError("segment sent into an occupied shadow slot")
        self.shadow = segment

    def shadow_free(self):
        return self.shadow is None

    def covers(self, y):
        if self.shadow is not None and self.shadow.first == y:
            return True
        return self.active is not None and self.active.covers(y)

    def line_start(self, y):
        if not self.covers(y):
            raise RuntimeError(f"no segment covers line {y}")

        # segment start values or per-line increments
        if self.shadow is not None and self.shadow.first == y:
            self.active = self.shadow
            self.shadow = None
            self.u0 = wrap(self.active.u0 << 16, 48)
            self.v0 = wrap(self.active.v0 << 16, 48)
            self.du = wrap(self.active.du << 8, 40)
            self.dv = wrap(self.active.dv << 8, 40)
        else:
            self.u0 = wrap(self.u0 + (self.active.du0 << 8), 48)
            self.v0 = wrap(self.v0 + (self.active.dv0 << 8), 48)
            self.du = wrap(self.du + self.active.ddu, 40)
            self.dv = wrap(self.dv + self.active.ddv, 40)

        # offsets, vertical slew limited
        self.applied_u = self.target_u
        self.applied_v = wrap(self.applied_v + clamp(self.target_v - self.applied_v, -STEP_LIMIT, STEP_LIMIT), 16)

    def set_target(self, target_u, target_v):
        self.target_u = target_u
        self.target_v = target_v

    def start_coordinates(self):
        us = wrap(self.u0 + (self.applied_u << 24), 48)
        vs = wrap(self.v0 + (self.applied_v << 24), 48)
        return us, vs

    def coordinates(self):
        us, vs = self.start_coordinates()
        u = wrap(us + COLUMNS * self.du, 48)
        v = wrap(vs + COLUMNS * self.dv, 48)
        return u, v

    def needed_lines(self):
        us, vs = self.start_coordinates()
        ve = vs + 1023 * self.dv
        low = max(0, (min(vs, ve) >> 32) - 1)
        high = max(0, (max(vs, ve) >> 32) + 2)
        return low, high

    def source_rows(self, last):
        if last >= self.rows.shape[0]:
            count = max(last + 1, 2 * self.rows.shape[0], 64)
            self.rows = self.source(count)
        return self.rows

    def line(self):
        u, v = self.coordinates()
        iu = u >> 32
        iv = v >> 32
        pu = (u >> 27) & 31
        pv = (v >> 27) & 31

        # taps with border clamping
        columns = np.clip(iu[:, None] + TAP_OFFSETS, 0, WIDTH - 1)
        lines = np.maximum(iv[:, None] + TAP_OFFSETS, 0)
        rows = self.source_rows(int(lines.max()))
        pixels = rows[lines[:, :, None], columns[:, None, :]]

        # vertical filter
        vertical_sum = np.einsum("ktj,kt->kj", pixels, COEF[pv])
        vertical = (vertical_sum + 512) >> 10
        if vertical.min() < -(1 << 18) or vertical.max() >= (1 << 18):
            raise RuntimeError("vertical result exceeds 19 bits")

        # horizontal filter
        horizontal_sum = np.einsum("kj,kj->k", vertical, COEF[pu])
        return np.clip((horizontal_sum + 512) >> 10, 0, 65535)
