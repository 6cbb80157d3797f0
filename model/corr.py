import math

import numpy as np

from fixed import round_half_away, trunc_div, wrap

SIZE = 32
STAGES = 5
ANGLE_PI = 32768
CORDIC_STEPS = 12
UNIT_RADIUS = 4974

CAUSE_ACCEPTED = 1
CAUSE_AC_LOW = 2
CAUSE_PEAK_LOW = 4
CAUSE_FIT = 8


def sat16(value):
    return np.clip(value, -32768, 32767)


TWIDDLE_RE = np.array([round_half_away(16384 * math.cos(2 * math.pi * m / SIZE)) for m in range(SIZE // 2)], dtype=np.int64)
TWIDDLE_IM = np.array([round_half_away(-16384 * math.sin(2 * math.pi * m / SIZE)) for m in range(SIZE // 2)], dtype=np.int64)
ATAN = [round_half_away(math.atan(2.0 ** -i) * ANGLE_PI / math.pi) for i in range(CORDIC_STEPS)]
BIT_REVERSE = np.array([int(f"{i:05b}"[::-1], 2) for i in range(SIZE)], dtype=np.int64)


def dit_pairs(stage):
    span = 1 << stage
    top = np.array([i for i in range(SIZE) if i % (2 * span) < span], dtype=np.int64)
    power = (top % span) << (STAGES - 1 - stage)
    return top, top + span, power


def dif_pairs(stage):
    distance = 1 << (STAGES - 1 - stage)
    top = np.array([i for i in range(SIZE) if i % (2 * distance) < distance], dtype=np.int64)
    power = (top % distance) << stage
    return top, top + distance, power


DIT_PAIRS = [dit_pairs(s) for s in range(STAGES)]
DIF_PAIRS = [dif_pairs(s) for s in range(STAGES)]


def forward_1d(re, im):
    # radix-2 decimation in time along the last axis, natural order out
    re = re[..., BIT_REVERSE].copy()
    im = im[..., BIT_REVERSE].copy()
    for top, bottom, power in DIT_PAIRS:
        wr = TWIDDLE_RE[power]
        wi = TWIDDLE_IM[power]
        ar, ai = re[..., top], im[..., top]
        br, bi = re[..., bottom], im[..., bottom]
        tr = (br * wr - bi * wi + 8192) >> 14
        ti = (br * wi + bi * wr + 8192) >> 14
        re[..., top] = sat16((ar + tr) >> 1)
        im[..., top] = sat16((ai + ti) >> 1)
        re[..., bottom] = sat16((ar - tr) >> 1)
        im[..., bottom] = sat16((ai - ti) >> 1)
    return re, im


def inverse_1d(re, im):
    # radix-2 decimation in frequency along the last axis, result put back in natural order
    re = re.copy()
    im = im.copy()
    for top, bottom, power in DIF_PAIRS:
        wr = TWIDDLE_RE[power]
        wi = -TWIDDLE_IM[power]
        ar, ai = re[..., top], im[..., top]
        er, ei = ar - re[..., bottom], ai - im[..., bottom]
        re[..., top] = sat16((ar + re[..., bottom]) >> 1)
        im[..., top] = sat16((ai + im[..., bottom]) >> 1)
        re[..., bottom] = sat16((er * wr - ei * wi + 16384) >> 15)
        im[..., bottom] = sat16((er * wi + ei * wr + 16384) >> 15)
    return re[..., BIT_REVERSE], im[..., BIT_REVERSE]


def forward_2d(patch):
    re = np.asarray(patch, dtype=np.int64) - 32768
    im = np.zeros_like(re)
    re, im = forward_1d(re, im)
    re, im = forward_1d(re.T, im.T)
    return re.T.copy(), im.T.copy()


def inverse_2d(re, im):
    re, im = inverse_1d(re, im)
    re, im = inverse_1d(re.T, im.T)
    return re.T.copy(), im.T.copy()


def vectoring(cr, ci):
    negative = cr < 0
    x = np.where(negative, -cr, cr)
    y = np.where(negative, -ci, ci)
    z = np.where(negative, -ANGLE_PI, 0)
    for i in range(CORDIC_STEPS):
        xs = x >> i
        ys = y >> i
        up = y >= 0
        x, y, z = np.where(up, x + ys, x - ys), np.where(up, y - xs, y + xs), np.where(up, z + ATAN[i], z - ATAN[i])
    return x, wrap(z, 16)


def rotation(z):
    flip = (z >= 16384) | (z < -16384)
    x = np.where(flip, -UNIT_RADIUS, UNIT_RADIUS)
    y = np.zeros_like(z)
    z = np.where(flip, wrap(z - ANGLE_PI, 16), z)
    for i in range(CORDIC_STEPS):
        xs = x >> i
        ys = y >> i
        up = z >= 0
        x, y, z = np.where(up, x - ys, x + ys), np.where(up, y + xs, y - xs), np.where(up, z - ATAN[i], z + ATAN[i])
    return wrap(x, 16), wrap(y, 16)


class Config:
    def __init__(self, ac_min, pr_min, floor, step_u, step_v):
        self.ac_min = ac_min
        self.pr_min = pr_min
        self.floor = floor
        self.step_u = step_u
        self.step_v = step_v


class Result:
    def __init__(self):
        self.cause = 0
        self.ac = 0
        self.peak = (0, 0)
        self.peak_value = 0
        self.total = 0
        self.residual_u = 0
        self.residual_v = 0
        self.step_u = 0
        self.step_v = 0
        self.neighbours = (0, 0, 0, 0)

    @property
    def accepted(self):
        return self.cause == CAUSE_ACCEPTED


def correlate(reference, moving, config):
    result = Result()

    # spectra and cross power
    ar, ai = forward_2d(reference)
    br, bi = forward_2d(moving)
    cr = (ar * br + ai * bi) >> 10
    ci = (ai * br - ar * bi) >> 10
    result.spectra = (ar, ai, br, bi)

    # normalization
    magnitude, angle = vectoring(cr, ci)
    nr, ni = rotation(angle)
    keep = magnitude >= config.floor
    keep[0, 0] = False
    nr = np.where(keep, nr, 0)
    ni = np.where(keep, ni, 0)
    result.normalized = (nr, ni)
    result.ac = int(magnitude.sum()) - int(magnitude[0, 0])

    # correlation surface and peak
    rr, _ = inverse_2d(nr, ni)
    result.surface = rr
    flat = rr.reshape(-1)
    index = int(np.argmax(flat))
    py, px = divmod(index, SIZE)
    result.peak = (py, px)
    c = int(flat[index])
    result.peak_value = c
    result.total = int(np.abs(flat).sum())
    left = int(rr[py, (px - 1) % SIZE])
    right = int(rr[py, (px + 1) % SIZE])
    up = int(rr[(py - 1) % SIZE, px])
    down = int(rr[(py + 1) % SIZE, px])
    result.neighbours = (left, right, up, down)
    dx_den = 2 * c - left - right
    dy_den = 2 * c - up - down

    # rejection rules, every one that holds is reported
    if result.ac < (config.ac_min << 8):
        result.cause |= CAUSE_AC_LOW
    if (c << 18) < config.pr_min * result.total:
        result.cause |= CAUSE_PEAK_LOW
    if dx_den <= 0 or dy_den <= 0:
        result.cause |= CAUSE_FIT
    if result.cause:
        return result
    result.cause = CAUSE_ACCEPTED

    # parabola vertex in 1/256 pixel, the residual moves the band back by it
    fx = trunc_div((right - left) * 128, dx_den)
    fy = trunc_div((down - up) * 128, dy_den)
    sx = px if px < SIZE // 2 else px - SIZE
    sy = py if py < SIZE // 2 else py - SIZE
    result.residual_u = -(sx * 256 + fx)
    result.residual_v = -(sy * 256 + fy)
    result.step_u = max(-config.step_u, min(config.step_u, result.residual_u))
    result.step_v = max(-config.step_v, min(config.step_v, result.residual_v))
    return result

