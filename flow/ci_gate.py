#!/usr/bin/env python3
"""Holds the flow's last reports of each level to zero slack and zero router
violations, unless signoff/pending lists the miss under flow/LEVEL/ITEM. A
row that no longer fails is reported, not failed, because a figure that sits
near zero can move across it between runs at other thread counts."""
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_slack(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"max", "min"}:
        raise ValueError(f"{path}: no worst slack max and min lines")
    return figures


def read_violations(path):
    text = path.read_text()
    return len(re.findall(r"^violation type:", text, re.M))


def judge(level, build, pending):
    reports = build / level / "pnr" / "reports"
    misses = []
    if not (build / level / "pnr" / "final.def").exists():
        misses.append((f"flow/{level}/route", "no routed layout (final.def)"))
    else:
        for corner in CORNERS:
            figures = read_slack(reports / f"final_{corner}.txt")
            if figures["max"] < 0:
                misses.append((f"flow/{level}/setup_{corner}", f"setup WNS {figures['max']} ps"))
            if figures["min"] < 0:
                misses.append((f"flow/{level}/hold_{corner}", f"hold WNS {figures['min']} ps"))
        count = read_violations(reports / "final_drc.rpt")
        if count:
            misses.append((f"flow/{level}/drc", f"{count} router violations"))
    failed = 0
    for key, text in misses:
        if key in pending:
            print(f"{level}: {text} (pending as {key})")
        else:
            print(f"{level}: {text} (not in signoff/pending as {key})")
            failed += 1
    if not misses:
        print(f"{level}: routed, no negative slack at {', '.join(CORNERS)}, no router violation")
    missed = {key for key, _ in misses}
    for key in sorted(pending):
        if key.startswith(f"flow/{level}/") and key not in missed:
            print(f"{level}: note: signoff/pending lists {key}, which no longer fails; remove the row")
    return failed


def main():
    levels = sys.argv[1:]
    if not levels:
        sys.exit("usage: ci_gate.py LEVEL...")
    pending = pending_keys("signoff/pending")
    failed = 0
    for level in levels:
        try:
            failed += judge(level, Path("build"), pending)
        except (OSError, ValueError) as error:
            print(f"{level}: {error}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
