#!/usr/bin/env python3
"""Static IR drop of the core and the top added up, rail by rail."""

import argparse
import re

from trunk_layers import fail, read_json


def level_drops(path):
    """Worst drop of the level, and each rail's drop where the report has it."""
    report = read_json(path)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct (status of the check ir: "
             f"{report.get('checks', {}).get('ir', {}).get('status', 'not run')})")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not value:
            fail(f"{path}: cannot read the drop of {name} from '{item.get('text', '')}'")
        rails[name[len("drop/"):]] = float(value.group(1))
    return float(figure), rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, help="the core's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--max-pct", type=float, default=2.5)
    args = parser.parse_args()

    core_worst, core_rails = level_drops(args.core)
    top_worst, top_rails = level_drops(args.top)

    # A rail that a level reports on its own adds its own drop; otherwise the
    # level's worst rail stands for it.
    rails = sorted(set(core_rails) | set(top_rails)) or ["all rails"]
    over = []
    for rail in rails:
        core = core_rails.get(rail, core_worst)
        top = top_rails.get(rail, top_worst)
        total = core + top
        print(f"IR drop {rail}: core {core:.3f}% + top {top:.3f}% = {total:.3f}% (limit {args.max_pct:g}%)")
        if total > args.max_pct:
            over.append(f"{rail} {total:.3f}%")
    if over:
        fail(f"IR drop over {args.max_pct:g}%: {', '.join(over)}")
    print("PASS: IR drop of core and top")


if __name__ == "__main__":
    main()
