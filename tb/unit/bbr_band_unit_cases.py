import pathlib
import sys

ROOT = pathlib.Path.cwd()
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from band import Band, Segment  # noqa: E402
import system  # noqa: E402

OUT = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "band_rtl" / "cases"
NONE = 0xFFFFFFFF


def q16(value):
    return int(round(value * (1 << 16)))


def q24(value):
    return int(round(value * (1 << 24)))


def warp_samples(u0, v0, du, dv, du0, dv0, ddu, ddv, lines):
    return [(line, q16(u0 + du0 * line), q16(v0 + dv0 * line), q24(du + ddu * line), q24(dv + ddv * line)) for line in lines]


def segment_list(samples):
    return [system.segment_words(samples[k], samples[k + 1]) for k in range(len(samples) - 1)]


def write_case(name, band_id, lines, image, segments, updates=None, out_mode=0, in_mode=0, seed=1,
               bist_line=NONE, reset_line=NONE, other_updates=None):
    updates = dict(updates or {})
    band = Band(system.source_image(band_id, *image))
    pending = [Segment(words) for words in segments]
    expected = []
    for y in range(lines):
        if pending and band.shadow_free():
            band.load(pending.pop(0))
        band.line_start(y)
        if y in updates:
            band.set_target(*updates[y])
        expected.append(band.line())
        if pending and band.shadow_free():
            band.load(pending.pop(0))

    words = [band_id, lines, image[0], image[1], image[2], out_mode, in_mode, seed, bist_line, reset_line]
    words.append(len(segments))
    for seg in segments:
        words += seg
    events = sorted(updates.items())
    decoys = sorted((other_updates or {}).items())
    words.append(len(events) + len(decoys))
    for y, (u, v) in events:
        words += [y, band_id, u, v]
    for y, (u, v) in decoys:
        words += [y, (band_id + 1) & 3, u, v]
    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.hex").write_text("\n".join(f"{w & 0xFFFFFFFF:08x}" for w in words) + "\n")
    pixels = np.concatenate(expected)
    (folder / "expect.hex").write_text("\n".join(f"{int(p):04x}" for p in pixels) + "\n")
    return folder


def expect_moves(words, first, steps, change):
    # the first word steps and the first source line change of every line of a segment
    band = Band(None)
    band.load(Segment(words))
    for y in range(first, first + 6):
        if not band.shadow_free() and band.shadow.first != y:
            raise AssertionError(f"segment does not start at line {first}")
        band.line_start(y)
        u, v = band.coordinates()
        word = np.clip((u >> 32) - 1, 0, 1023) >> 2
        moved = (np.nonzero(np.diff(word))[0] + 1).tolist()
        rows = (np.nonzero(np.diff(v >> 32))[0] + 1).tolist()
        if moved[:len(steps)] != steps or rows[:1] != [change]:
            raise AssertionError(f"line {y}: word steps {moved[:4]}, line changes {rows[:2]}")


def identity_segment(lines):
    # u = k, v = y, phase 0 everywhere
    return [0, 0, 1 << 24, 0, 0, 1 << 24, 0, 0, ((lines - 1) << 16) | 0]


def main():
    common = dict(u0=1.75, v0=1.25, du=1.0012, dv=0.00055, du0=-0.00055, dv0=0.9985, ddu=-0.000004, ddv=0.0000012)
    plain = dict(u0=0.6, v0=1.7, du=1.0015, dv=-0.0006, du0=0.0006, dv0=1.0030, ddu=-0.000005, ddv=-0.000002)

    # identity warp reproduces the source
    folder = write_case("identity", 2, 12, (system.KIND_TEXTURE, 5, 3), [identity_segment(64)])
    expect = np.array([int(x, 16) for x in (folder / "expect.hex").read_text().split()])
    y, x = np.mgrid[0:12, 0:1024]
    assert (expect == system.texture(x + 5, y + 3).ravel()).all()

    # flat source gives a flat line whatever the warp
    write_case("flat", 1, 10, (system.KIND_FLAT, 0, 0), segment_list(warp_samples(**common, lines=[0, 40])))

    # segment switches every ten lines, texture
    write_case("plain", 1, 24, (system.KIND_TEXTURE, 1, 0), segment_list(warp_samples(**plain, lines=[0, 10, 20, 30])))

    # the same with random backpressure on both streams
    write_case("stall", 3, 24, (system.KIND_TEXTURE, -1, -1), segment_list(warp_samples(**plain, lines=[0, 10, 20, 30])),
               out_mode=2, in_mode=1, seed=7)

    # late line_go and late segments, with skew so that line changes meet the line starts
    write_case("late", 2, 30, (system.KIND_TEXTURE, 3, 9), segment_list(warp_samples(
        u0=-3.4, v0=-2.6, du=1.004, dv=0.0019, du0=0.0, dv0=0.999, ddu=0.0, ddv=-0.00000002, lines=[0, 7, 15, 22, 40])),
        in_mode=6, seed=11, updates={9: (-100, 300)})
    write_case("late_segment", 1, 24, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(
        **plain, lines=list(range(0, 31, 3)))), in_mode=4, seed=5)

    # offset updates: horizontal at once, vertical in half-line steps up and down
    write_case("offset", 1, 40, (system.KIND_TEXTURE, 0, 4), segment_list(warp_samples(**common, lines=[0, 20, 60])),
               updates={3: (200, -640), 14: (-300, 700), 27: (0, 0)}, other_updates={8: (512, 512)})

    # borders and the steepest allowed skew: line changes inside each line
    steep = dict(u0=-3.4, v0=-2.6, du=1.004, dv=0.0019, du0=0.0, dv0=0.999, ddu=0.0, ddv=-0.00000002)
    write_case("skew", 2, 24, (system.KIND_TEXTURE, 3, 9), segment_list(warp_samples(**steep, lines=[0, 30])))
    steep_up = dict(u0=2.2, v0=3.3, du=0.995, dv=-0.0019, du0=0.0, dv0=1.001, ddu=0.0, ddv=0.0)
    write_case("skew_up", 0, 24, (system.KIND_TEXTURE, 3, 9), segment_list(warp_samples(**steep_up, lines=[0, 30])))

    # line change on pixel 1 of every line, down and up, with and without a word step on the same pixel
    first = []
    for k, (u0, v0, dv) in enumerate([(4.3, 2.0, 0.0019), (0.3, 2.0, 0.0019), (4.3, 3.0, -0.0019), (0.3, 3.0, -0.0019)]):
        first += segment_list(warp_samples(u0=u0, v0=v0 - dv / 2, du=1.0, dv=dv, du0=0.0, dv0=1.0, ddu=0.0,
                                           ddv=0.0, lines=[8 * k, 8 * k + 8]))
    write_case("first_change", 3, 32, (system.KIND_TEXTURE, 3, 9), first)

    # line change on pixel 2 or 3 after a word step on an earlier pixel, up and down, at du = 1, 1.5 and 0.5
    second = []
    plans = [
        (4.3, 1.0, 0.0019, 2, [1], 2),
        (4.3, 1.0, -0.0019, 2, [1], 2),
        (0.3, 1.0, 0.0019, 2, [5], 2),
        (4.3, 1.0, -0.0019, 3, [1], 3),
        (3.3, 1.0, 0.0019, 3, [2], 3),
        (3.3, 1.0, -0.0019, 2, [2], 2),
        (4.9, 1.5, 0.0019, 3, [1, 3], 3),
        (4.9, 1.5, -0.0019, 2, [1, 3], 2),
        (4.6, 0.5, 0.0019, 2, [1, 9], 2),
    ]
    for k, (u0, du, dv, pixel, steps, change) in enumerate(plans):
        v0 = (2.0 if dv > 0 else 3.0) - (pixel - 0.5) * dv
        second += segment_list(warp_samples(u0=u0, v0=v0, du=du, dv=dv, du0=0.0, dv0=1.0, ddu=0.0, ddv=0.0,
                                            lines=[6 * k, 6 * k + 6]))
        expect_moves(second[-1], 6 * k, steps, change)
    write_case("second_change", 3, 6 * len(plans), (system.KIND_TEXTURE, 3, 9), second)

    # the same at the top border, where the fill leaves the entering bank unread, and at the right border
    border = []
    plans = [
        (4.3, -1.0, 0.0, 0.0019),
        (4.3, 0.0, 0.0, 0.0019),
        (4.3, 1.0, 0.0, 0.0019),
        (4.3, 2.0, 0.0, -0.0019),
        (1020.3, 3.0, 1.0, 0.0019),
        (1020.3, 9.0, 1.0, -0.0019),
    ]
    for k, (u0, v0, dv0, dv) in enumerate(plans):
        start = v0 - dv0 * 6 * k - 1.5 * dv
        border += segment_list(warp_samples(u0=u0, v0=start, du=1.0, dv=dv, du0=0.0, dv0=dv0, ddu=0.0, ddv=0.0,
                                            lines=[6 * k, 6 * k + 6]))
        expect_moves(border[-1], 6 * k, [1], 2)
    write_case("border_change", 1, 6 * len(plans), (system.KIND_TEXTURE, 0, 0), border)

    # the same leads with every line_go held until the last pixels of the line before
    late = []
    for k, (u0, dv, pixel) in enumerate([(4.3, 0.0019, 2), (0.3, 0.0019, 1), (4.3, -0.0019, 2), (4.3, -0.0019, 1)]):
        v0 = (2.0 if dv > 0 else 3.0) - (pixel - 0.5) * dv
        late += segment_list(warp_samples(u0=u0, v0=v0, du=1.0, dv=dv, du0=0.0, dv0=1.0, ddu=0.0, ddv=0.0,
                                          lines=[12 * k, 12 * k + 12]))
    write_case("late_lead", 3, 48, (system.KIND_TEXTURE, 3, 9), late, in_mode=8)

    # slowest and fastest horizontal steps, right border reached
    write_case("fast", 1, 16, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(
        u0=-1.3, v0=0.4, du=1.5, dv=0.0004, du0=0.01, dv0=1.0, ddu=0.0, ddv=0.0, lines=[0, 20])))
    write_case("slow", 1, 16, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(
        u0=500.7, v0=0.4, du=0.5, dv=-0.0004, du0=0.0, dv0=1.0, ddu=0.0, ddv=0.0, lines=[0, 20])))

    # held lines: dv0 = 0 repeats source lines, dv0 = 2 skips them
    write_case("still", 2, 16, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(
        u0=0.3, v0=2.5, du=1.0, dv=0.0, du0=0.0, dv0=0.0, ddu=0.0, ddv=0.0, lines=[0, 20])))
    write_case("skip", 2, 12, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(
        u0=0.3, v0=1.5, du=1.0, dv=0.0, du0=0.0, dv0=2.0, ddu=0.0, ddv=0.0, lines=[0, 20])))

    # bist hold and a reset in mid-traffic
    write_case("bist", 1, 6, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(**plain, lines=[0, 30])), bist_line=4)
    write_case("reset", 1, 12, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(**plain, lines=[0, 10, 30])),
               reset_line=5, out_mode=1, seed=3)

    # long run for the throughput figure
    write_case("long", 1, 40, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(**common, lines=[0, 15, 30, 60])))




def hazard():
    # dv0 = 0 with an upward half-line step: the line after next needs a line below the buffer's reach
    write_case("upstep", 2, 16, (system.KIND_TEXTURE, 0, 0), segment_list(warp_samples(
        u0=0.3, v0=2.25, du=1.0, dv=0.0, du0=0.0, dv0=0.0, ddu=0.0, ddv=0.0, lines=[0, 20])),
        updates={5: (0, -512)})


if __name__ == "__main__":
    main()
    hazard()
