#!/usr/bin/env python3
"""Writes design.json and designs/rme_core.json with the current RTL and bench file lists.

Usage: flow/design_files.py [--check]   (from the project root; --check only compares)
"""
import json
import sys
from pathlib import Path

PACKAGE = "rtl/common/rme_pkg.sv"
BENCH = ["tb/rme_tb_pkg.sv", "tb/rme_tb_apb.sv", "tb/rme_tb_protocol.sv", "tb/rme_tb.sv"]
RUNS = ["workload", "reset_clk", "reset_apb", "reset_both", "backpressure", "swap",
        "loads_busy", "retire", "zero", "slots", "load_index", "reset_ports"]
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"]


def sources(folder):
    return sorted(str(path) for path in Path(folder).glob("*.sv") if str(path) != PACKAGE)


def flow_config(level):
    for name in ("config.mk", "config.tcl"):
        path = Path("flow") / level / name
        if path.exists():
            return str(path)
    return None


def bench_files():
    present = [name for name in BENCH if Path(name).exists()]
    others = sorted(str(path) for path in Path("tb").glob("*.sv") if str(path) not in BENCH)
    return present[:-1] + others + present[-1:] if present else others


def top_design():
    common = [PACKAGE] + sources("rtl/common")
    return {
        "top": "rme_top",
        "files": common + sources("rtl/core") + sources("rtl/top"),
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
            {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "presetn", "active": "low", "sync": False}],
        "bench": {
            "top": "rme_tb",
            "files": bench_files(),
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": [f"+test={run}" for run in RUNS],
        },
        "spec": "doc/interface.rst",
        "model": "model/rme_model.py",
        "macros": MACROS + ["rme_core"],
        "platform": "asap7",
        "flow": {
            "config": flow_config("top"),
            "sdc": ["constraints/rme_top.func.sdc"],
        },
        "goal": {"figure": "bench_sample_rate_pct", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def core_design(top):
    common = [PACKAGE] + sources("rtl/common")
    return {
        "top": "rme_core",
        "files": common + sources("rtl/core"),
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": "rme_tb",
            "files": sources("rtl/top") + top["bench"]["files"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "instance": "dut.u_core0",
            "plusargs": top["bench"]["plusargs"],
        },
        "spec": "doc/interface.rst",
        "model": "model/rme_model.py",
        "macros": MACROS,
        "platform": "asap7",
        "flow": {
            "config": flow_config("core"),
            "sdc": ["constraints/rme_core.func.sdc"],
        },
        "goal": {"figure": "bench_sample_rate_pct", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    check = "--check" in sys.argv[1:]
    top = top_design()
    wanted = {"design.json": top, "designs/rme_core.json": core_design(top)}
    stale = []
    for name, content in wanted.items():
        text = json.dumps(content, indent=2) + "\n"
        path = Path(name)
        if path.exists() and path.read_text() == text:
            continue
        if check:
            stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"wrote {name}")
    if stale:
        print("out of date with the RTL folders: " + ", ".join(stale) + " (run make design-files)")
        sys.exit(1)


if __name__ == "__main__":
    main()
