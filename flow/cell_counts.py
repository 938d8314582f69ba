#!/usr/bin/env python3
"""Cell counts of a gate netlist: total, by threshold flavour, registers and macros.

Usage: flow/cell_counts.py [--max-slvt PERCENT] NETLIST..
With --max-slvt, exits 1 if any netlist has a larger share of SLVT cells.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def counts(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = Counter(match.group(1) for match in INSTANCE.finditer(text)
                    if match.group(1) not in KEYWORDS)
    return cells


def main():
    arguments = sys.argv[1:]
    max_slvt = None
    if arguments[:1] == ["--max-slvt"]:
        max_slvt = float(arguments[1])
        arguments = arguments[2:]
    over = []
    for path in arguments:
        cells = counts(path)
        flavours = Counter()
        macros = Counter()
        registers = 0
        buffers = 0
        for cell, number in cells.items():
            found = FLAVOUR.search(cell)
            if found:
                flavours[found.group(1)] += number
                if cell.startswith(("DFF", "SDF")):
                    registers += number
                if cell.startswith(("BUF", "HB", "TIE")):
                    buffers += number
            else:
                macros[cell] += number
        total = sum(flavours.values())
        print(f"{path}")
        print(f"  cells {total} (registers {registers}, buffers and ties {buffers})")
        for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
            share = 100.0 * flavours[flavour] / total if total else 0.0
            print(f"  {name:5} {flavours[flavour]:8} {share:5.1f}%")
        for cell, number in sorted(macros.items()):
            print(f"  macro {cell} x{number}")
        slvt = 100.0 * flavours["SL"] / total if total else 0.0
        if max_slvt is not None and slvt > max_slvt:
            over.append(f"{path}: SLVT share {slvt:.1f}% is over {max_slvt:g}%")
    if over:
        print("\n".join(over))
        sys.exit(1)


if __name__ == "__main__":
    main()
