#!/usr/bin/env python3
"""Worst path of each path group in sign-off's timing reports, at each mode and corner.

Usage: scripts/worst_paths.py SIGNOFF_OUT > FILE
Reads SIGNOFF_OUT/timing/MODE/CORNER/{setup,hold}.rpt as signoff writes them and prints one
line for each mode, corner, check and path group: the worst slack and its start and end points.
Fails on a missing report or on a path whose slack it cannot read.
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    timing = Path(sys.argv[1]) / "timing"
    reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths: no setup.rpt or hold.rpt under {timing}")
    rows = []
    for report in reports:
        mode, corner, check = report.parent.parent.name, report.parent.name, report.stem
        paths = report.read_text().split("Startpoint: ")[1:]
        if not paths:
            sys.exit(f"worst_paths: no path in {report}")
        worst = {}
        for path in paths:
            start = path.split()[0]
            end = re.search(r"Endpoint: (\S+)", path)
            group = re.search(r"Path Group: (\S+)", path)
            slack = re.search(r"(-?[\d.]+)\s+slack", path)
            if not (end and group and slack):
                sys.exit(f"worst_paths: unreadable path in {report}: {path[:80]!r}")
            value = float(slack.group(1))
            if group.group(1) not in worst or value < worst[group.group(1)][0]:
                worst[group.group(1)] = (value, start, end.group(1))
        for group, (value, start, end) in sorted(worst.items()):
            rows.append((mode, corner, check, group, value, start, end))
    print("# Worst path of each path group, from sign-off's timing reports; written by")
    print("# scripts/worst_paths.py. Slack in ns.")
    for mode, corner, check, group, value, start, end in sorted(rows):
        print(f"{mode:5} {corner:16} {check:5} {group:12} {value:8.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
