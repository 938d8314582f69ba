#!/usr/bin/env python3
"""DRC markers of the top that lie on the supply pins of memories inside a hardened block.

The kit's SRAMs have no layout: a GDS holds each as an empty cell. At the
block's own level the sign-off deck draws each memory as its LEF pins, so
the block's vias onto the memories' M4 supply bars land on metal. In the
top's GDS those memories sit one level down, inside the block's cell, and
stay empty, so the M4 landing pads of those vias stand alone and break the
width rules of M4.

This check reads the top's sign-off report and the deck's marker list. It
passes only where the drc check failed on nothing but rules of one metal
whose every marker lies on a LEF pin of that metal of a memory placed inside
a block, placed as the top's and the block's DEF place them. A missing or
unreadable input, a drc check that did not run, any other failing item, or
one marker elsewhere fails it.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_layers import fail, read, read_json, section  # noqa: E402

TOLERANCE_UM = 0.001


def lef_pins(paths):
    """Pin rectangles by master and layer, in um from the master's origin, and masters' sizes."""
    pins, sizes = {}, {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: no SIZE for {name}")
            origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)", body)
            if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
                fail(f"{path}: {name} has an origin other than 0 0")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            shapes = pins.setdefault(name, {})
            for _, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\b", body, re.M | re.S):
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        if layer is None or len(words) != 5:
                            fail(f"{path}: cannot read '{line.strip()}' in {name}")
                        x0, y0, x1, y1 = map(float, words[1:])
                        shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return pins, sizes


def placed(path, masters):
    """(name, master, x, y, orientation) in um of each placed instance of the given masters, and the die's origin."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    found = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[2] not in masters:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            fail(f"{path}: {words[1]} ({words[2]}) is not placed")
        found.append((words[1], words[2], int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)))
    return found, (int(die.group(1)) / dbu, int(die.group(2)) / dbu)


def transform(box, size, x, y, orientation, where):
    """A box of a master placed at (x, y) with a DEF orientation; rotations are not used here."""
    width, height = size
    x0, y0, x1, y1 = box
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    fail(f"{where}: orientation {orientation} is not handled")


def inner_pins(top_def, block_def, block, lef):
    """Pin rectangles by layer of every memory inside every instance of the block, in the top's um."""
    pins, sizes = lef
    if block not in sizes:
        fail(f"no LEF size for the block {block}")
    memories, origin = placed(block_def, {name for name in pins if name != block})
    blocks, _ = placed(top_def, {block})
    if not blocks:
        fail(f"{top_def}: no placed instance of {block}")
    if not memories:
        fail(f"{block_def}: no placed memory of the LEF files given")
    shapes = {}
    for block_name, _, bx, by, border in blocks:
        for name, master, mx, my, morient in memories:
            for layer, boxes in pins[master].items():
                for box in boxes:
                    local = transform(box, sizes[master], mx - origin[0], my - origin[1], morient, f"{block_def} {name}")
                    shapes.setdefault(layer, []).append(transform(local, sizes[block], bx, by, border, f"{top_def} {block_name}"))
    return shapes


def failing_rules(path):
    """Names of the rules on which the top's drc check failed."""
    report = read_json(path)
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        fail(f"{path}: the drc check did not run")
    status = check.get("status")
    items = check.get("items", [])
    # "open" is a failure that signoff/pending lists
    if status not in ("pass", "fail", "open") or not items:
        fail(f"{path}: the drc check ended as {status} with {len(items)} items")
    rules = []
    for item in items:
        if item.get("status") == "pass":
            continue
        name = item.get("name", "")
        if not name.startswith("rule/"):
            fail(f"{path}: drc item {name} failed: {item.get('text', '')}")
        rules.append(name[len("rule/"):])
    return rules


def markers(path):
    """(rule, box) of every marker in the deck's list."""
    found = []
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            found.append((words[0], tuple(float(word) for word in words[1:])))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return found


def inside(box, shapes):
    return any(box[0] >= s[0] - TOLERANCE_UM and box[1] >= s[1] - TOLERANCE_UM and
               box[2] <= s[2] + TOLERANCE_UM and box[3] <= s[3] + TOLERANCE_UM for s in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the top's report.json")
    parser.add_argument("--markers", required=True, help="the deck's violations.txt of the same run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", default="rme_core")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the block and of its memories")
    args = parser.parse_args()

    rules = failing_rules(args.report)
    if not rules:
        print("PASS: the drc check failed on no rule")
        return
    metals = {re.match(r"(M\d+)\.", rule).group(1) if re.match(r"M\d+\.", rule) else None for rule in rules}
    if None in metals or len(metals) != 1:
        fail(f"failing rules not of one metal: {', '.join(rules)}")
    metal = metals.pop()
    shapes = inner_pins(args.top_def, args.block_def, args.block, lef_pins(args.lef)).get(metal, [])
    if not shapes:
        fail(f"no memory inside {args.block} has a pin on {metal}")
    listed = markers(args.markers)
    status = 0
    for rule in rules:
        boxes = [box for name, box in listed if name == rule]
        if not boxes:
            print(f"FAIL: {rule} failed in the report and has no marker in {args.markers}")
            status = 1
            continue
        outside = [box for box in boxes if not inside(box, shapes)]
        print(f"{rule}: {len(boxes)} markers, {len(boxes) - len(outside)} on {metal} pins of memories inside {args.block}")
        if outside:
            first = ", ".join(f"{value:g}" for value in outside[0])
            print(f"FAIL: {rule}: {len(outside)} markers elsewhere, the first at ({first})")
            status = 1
    if status:
        sys.exit(status)
    print(f"PASS: every failing drc marker lies on a {metal} pin of a memory inside {args.block}")


if __name__ == "__main__":
    main()
