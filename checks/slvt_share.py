#!/usr/bin/env python3
"""Share of SLVT standard cells in a level's netlist or DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def def_instances(text):
    """(instance, master) of COMPONENTS, and the instances named on any net."""
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail("no COMPONENTS or NETS section")
    instances = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            fail(f"cannot read component '{statement.strip()[:80]}'")
        instances.append((words[1], words[2]))
    connected = set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", nets.group(1)))
    connected.discard("PIN")
    return instances, connected


def verilog_instances(path):
    """(instance, master) of every cell, and those with a connection."""
    instances = []
    connected = set()
    for module in scan_chains.parse_netlists([path]).values():
        for name, (master, pins) in module.instances.items():
            instances.append((name, master))
            if any(pins.values()):
                connected.add(name)
    return instances, connected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final netlist (.v) or DEF (.def)")
    parser.add_argument("--level", default="", help="name printed with the figures")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    if args.design.endswith(".def"):
        try:
            with open(args.design) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"missing input {args.design}: {error.strerror}")
        instances, connected = def_instances(text)
    else:
        instances, connected = verilog_instances(args.design)

    # Taps, fill and decap take no part in the logic, so only connected
    # standard cells count.
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    for name, master in instances:
        match = FLAVOUR.search(master)
        if not match:
            continue
        if name not in connected and name.replace("\\", "") not in connected:
            physical += 1
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{args.design}: no standard cell found")

    share = 100.0 * counts["SL"] / total
    level = args.level or args.design
    print(f"SLVT share {level}: {counts['SL']} of {total} standard cells, {share:.1f}% "
          f"(RVT {counts['R']}, LVT {counts['L']}; {physical} cells without signal pins left out), "
          f"limit {args.max_pct:g}%")
    if share > args.max_pct:
        fail(f"SLVT share of {level} is {share:.1f}%, over {args.max_pct:g}%")
    print(f"PASS: SLVT share of {level}")


if __name__ == "__main__":
    main()
