"""Keeps a hardened block's cells as its own GDS draws them in the top's stream.

The top's stream reads the kit's cell libraries and then the core's GDS,
which holds the same library and via cells again: the merge drew each of
their shapes twice, and a via that the top's DEF and the core's GDS define
under one name (VIA45_1_2_58_58, in two sizes) became the union of both. The
layout check then found the core not drawn as in its own GDS.

  gds_merge.py vias IN.def OUT.def SUFFIX
      renames the vias of the DEF's VIAS section, so that none shares a name
      with one of the block's
  gds_merge.py overwrite TOP.gds BLOCK.gds OUT.gds
      reads the block's GDS over the top's, each cell of the block's
      replacing the top's cell of that name
"""
import re
import sys

import klayout.db as db


def rename_vias(source, target, suffix):
    with open(source) as handle:
        text = handle.read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        sys.exit(f"gds_merge: no VIAS section in {source}")
    names = re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M)
    if not names:
        sys.exit(f"gds_merge: the VIAS section of {source} names no via")
    pattern = re.compile(r"(?<=\s)(" + "|".join(re.escape(n) for n in names) + r")(?=\s)")
    text, count = pattern.subn(lambda m: m.group(1) + suffix, text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"gds_merge: {len(names)} vias renamed in {count} places")


def overwrite(top_path, block_path, target):
    layout = db.Layout()
    layout.read(top_path)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    block = db.Layout()
    block.read(block_path)
    names = [cell.name for cell in block.each_cell()]
    missing = [name for name in names if layout.cell(name) is None]
    layout.read(block_path, options)
    layout.write(target)
    print(f"gds_merge: {len(names)} cells of {block_path} drawn as there ({len(missing)} were not in the top)")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "vias":
        rename_vias(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "overwrite":
        overwrite(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
