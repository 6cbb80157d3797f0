#!/usr/bin/env python3
"""Wall time of each flow stage of both levels, read from the flow's own logs.

Every log of the stock flow ends with a line 'Elapsed time: [H:]M:SS.ss...' written by time(1). The stages are
summed by the step names of the stock flow (1 synthesis, 2 floorplan, 3 placement, 4 clock tree, 5_1 global
routing, 5_2 detailed routing, 5_3 fill, 6 final and GDS). The project's own scripts run through the flow's 'run' target, whose
logs have no elapsed time: they are listed by name as not timed.
A log without that line (a step that was stopped or is still running) is an error, never a zero.

    scripts/stage_times.py [build/flow]
"""
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")
GROUPS = [
    ("synthesis", ("1_",)),
    ("floorplan", ("2_",)),
    ("placement", ("3_",)),
    ("clock tree", ("4_",)),
    ("global routing and repair", ("5_1_",)),
    ("detailed routing", ("5_2_",)),
    ("fill", ("5_3_",)),
    ("final report and GDS", ("6_",)),
]
# the project's own scripts, run through the flow's 'run' target, which writes no elapsed time: named, not timed
UNTIMED = ("abstract_", "views_", "place_report", "check_floorplan", "estimate_spef", "eco")


def seconds(log):
    text = log.read_text(errors="replace")
    found = ELAPSED.findall(text)
    if not found:
        raise SystemExit(f"stage_times: no elapsed time in {log}")
    total = 0.0
    for hours, minutes, secs in found:
        total += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    return total


def main():
    flow = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
    levels = sorted(p for p in flow.iterdir() if p.is_dir())
    if not levels:
        raise SystemExit(f"stage_times: no level under {flow}")
    print("| level | stage | minutes |")
    print("|---|---|---|")
    for level in levels:
        logs = sorted((level / "logs").glob("ihp-sg13g2/*/base/*.log"))
        if not logs:
            raise SystemExit(f"stage_times: no logs under {level}")
        used = set()
        level_total = 0.0
        for name, prefixes in GROUPS:
            chosen = [log for log in logs if log.name.startswith(prefixes)]
            if not chosen:
                continue
            total = sum(seconds(log) for log in chosen)
            used.update(chosen)
            level_total += total
            print(f"| {level.name} | {name} | {total / 60:.1f} |")
        untimed = [log for log in logs if log not in used and log.name.startswith(UNTIMED)]
        if untimed:
            print(f"| {level.name} | not timed by the flow: {', '.join(log.stem for log in untimed)} | - |")
        rest = [log for log in logs if log not in used and log not in untimed]
        if rest:
            total = sum(seconds(log) for log in rest)
            level_total += total
            print(f"| {level.name} | other ({', '.join(log.stem for log in rest)}) | {total / 60:.1f} |")
        print(f"| {level.name} | all stages | {level_total / 60:.1f} |")


if __name__ == "__main__":
    main()
