"""Pad study: the kit's KLayout deck on windows of a routed core's GDS, with
the memories' M4 supply bars left out (as the top's drc sees them) or drawn
(as the core's own drc sees them), for each kind of pad onto the bars.

Usage: windows.py GDS SHAPES OUT_DIR DECK
Prints the M4 rule counts of each window, pad kind and view."""
import collections
import os
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

GDS, SHAPES, OUT, DECK = sys.argv[1:5]
M4 = (40, 0)
# um: one window over a 64x64 register file, one over a 256x128 bank
WINDOWS = {"regfile": (128.0, 150.0, 136.0, 179.5), "bank": (44.0, 0.0, 53.0, 30.0)}

bars, vias = [], []
for line in open(SHAPES):
    kind, *box = line.split()
    (bars if kind == "bar" else vias).append([int(v) for v in box])
if not bars or not vias:
    sys.exit(f"pad study: {SHAPES} holds {len(bars)} bars and {len(vias)} vias")


def pads(kind):
    """Boxes in nm for each pad kind."""
    if kind == "none":
        return []
    if kind == "tall":  # 120 nm tall on each via, an odd multiple of M4's 24 nm
        return [(x0, (y0 + y1) // 2 - 60, x1, (y0 + y1) // 2 + 60) for x0, y0, x1, y1 in vias]
    if kind == "long":  # 484 nm long on each via, wider than the width rule's 481 nm reach
        return [((x0 + x1) // 2 - 242, y0, (x0 + x1) // 2 + 242, y1) for x0, y0, x1, y1 in vias]
    if kind == "strap":  # 120 nm tall over each 96 nm bar's whole length
        return [(x0, (y0 + y1) // 2 - 60, x1, (y0 + y1) // 2 + 60) for x0, y0, x1, y1 in bars if y1 - y0 == 96]
    raise ValueError(kind)


def run(kind, view):
    layout = kdb.Layout()
    layout.read(GDS)
    top = layout.top_cell()
    layer = layout.layer(*M4)
    boxes = pads(kind) + (bars if view == "core" else [])
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    counts = {}
    for name, window in WINDOWS.items():
        clipped = layout.clip(top.cell_index(), kdb.DBox(*window).to_itype(layout.dbu))
        out = kdb.Layout()
        out.dbu = layout.dbu
        out.create_cell("window").copy_tree(layout.cell(clipped))
        stem = os.path.join(OUT, f"{kind}_{view}_{name}")
        out.write(stem + ".gds")
        subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={stem}.gds", "-rd", f"report_file={stem}.lyrdb"],
                       stdout=open(stem + ".log", "w"), stderr=subprocess.STDOUT, check=True)
        report = krdb.ReportDatabase("")
        report.load(stem + ".lyrdb")
        found = collections.Counter(report.category_by_id(item.category_id()).name() for item in report.each_item())
        counts[name] = {rule: n for rule, n in sorted(found.items()) if rule.startswith("M4.")}
    return counts


os.makedirs(OUT, exist_ok=True)
print(f"pad study: {len(bars)} bars, {len(vias)} vias onto them")
for kind in ("none", "tall", "long", "strap"):
    for view in ("top", "core"):
        for name, rules in run(kind, view).items():
            print(f"{kind:6} {view:5} {name:8} " + (", ".join(f"{r} {n}" for r, n in rules.items()) or "no M4 marker"))
