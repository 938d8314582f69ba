#!/usr/bin/env python3
"""Placed cells of a routed DEF by kind: logic, registers, clock gates, clock
buffers, hold buffers, other buffers, then taps, fill and macros apart.

Usage: flow/placed_counts.py DEF..
"""
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KINDS = ("logic", "registers", "clock gates", "clock buffers", "hold buffers", "other buffers")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def components(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    found = COMPONENT.findall(match.group(2))
    if len(found) != int(match.group(1)):
        fail(f"{path}: {len(found)} components read, the section declares {match.group(1)}")
    return found


def kind(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if not KIT_CELL.search(master):
        return "macros"
    if master.startswith(("DFF", "SDF")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith(("BUF", "HB")):
        return "other buffers"
    return "logic"


def main():
    if len(sys.argv) < 2:
        fail("usage: flow/placed_counts.py DEF..")
    for path in sys.argv[1:]:
        counted = Counter(kind(name, master) for name, master in components(path))
        standard = sum(counted[name] for name in KINDS)
        print(path)
        print(f"  standard cells {standard}")
        for name in KINDS:
            print(f"    {name:14} {counted[name]:8}")
        for name in ("taps", "fill", "macros"):
            print(f"  {name:16} {counted[name]:8}")


if __name__ == "__main__":
    main()
