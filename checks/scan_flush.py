#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Verilator."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

EXTRA_CYCLES = 64

# The Liberty reader leaves integrated clock gates out, so they get this
# latch model: the enable is taken while the clock is low.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}; log in {log}")


def cell_models(liberty_list, out_dir, masters):
    """Verilog of the kit's cells from their typical Liberty, and clock gates."""
    try:
        with open(liberty_list) as stream:
            paths = [line.strip() for line in stream if "asap7sc7p5t" in line]
    except OSError as error:
        fail(f"missing input {liberty_list}: {error.strerror}")
    if not paths:
        fail(f"{liberty_list} names no standard cell Liberty")
    plain = []
    for path in paths:
        target = os.path.join(out_dir, os.path.basename(path).removesuffix(".gz"))
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        plain.append(target)
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path};" for path in plain)
    cells = os.path.join(out_dir, "cells.v")
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], os.path.join(out_dir, "cells.log"))
    with open(os.path.join(out_dir, "clock_gates.v"), "w") as stream:
        for master in sorted(master for master in masters if master.startswith("ICG")):
            stream.write(CLOCK_GATE.format(name=master))
    with open(cells) as stream:
        modelled = set(re.findall(r"^module (\S+?)\s*\(", stream.read(), re.M))
    # Taps, fill and decap have no Liberty function and no signal pin.
    missing = []
    with open(os.path.join(out_dir, "physical.v"), "w") as stream:
        for master, connected in sorted(masters.items()):
            if not master.endswith(("_R", "_L", "_SL")) or master in modelled or master.startswith("ICG"):
                continue
            if connected:
                missing.append(master)
            else:
                stream.write(f"module {master} ();\nendmodule\n")
    if missing:
        fail(f"no model for the cells {' '.join(missing[:10])}")
    return [cells, os.path.join(out_dir, "clock_gates.v"), os.path.join(out_dir, "physical.v")]


def bench(module, found, clocks, ones, path):
    """Shift bench for the level's ports and chains.

    Each chain gets a random bit stream. Once a chain is full, the bit at its
    scan_out must be the one sent the chain's length before, inverted where
    the chain inverts (the kit's scan flop has only QN).
    """
    widths = {}
    for port, kind in module.ports.items():
        base, _, index = port.partition("[")
        width = int(index.rstrip("]")) + 1 if index else 0
        widths[base] = (kind, max(width, widths.get(base, (kind, 0))[1]))
    longest = max(flops for _, _, flops, _ in found)
    cycles = longest + EXTRA_CYCLES
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_bench;"]
    for base, (kind, width) in sorted(widths.items()):
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {vector}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(widths))
    lines += ["", f"  {module.name} dut (\n    {connections}\n  );", ""]
    lines += [f"  localparam int CHAINS = {len(found)};", f"  localparam int CYCLES = {cycles};",
              "  bit sent [CHAINS][CYCLES];", "  int errors [CHAINS];", "  int checked [CHAINS];",
              "  int first_error [CHAINS];", ""]
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b1;")
    for base, (kind, width) in sorted(widths.items()):
        if kind == "input" and base not in clocks and base != "scan_in":
            lines.append(f"    {base} = {'1' if base in ones else '0'};")
    lines.append("    scan_in = 0;")
    lines.append("    for (int c = 0; c < CHAINS; c++) first_error[c] = -1;")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    lines.append(f"      @(negedge {clocks[0]});")
    for index, (port, output, flops, inverted) in enumerate(found):
        lines.append(f"      if (n >= {flops}) begin")
        lines.append(f"        checked[{index}]++;")
        lines.append(f"        if ({output} !== (sent[{index}][n - {flops}] ^ 1'b{int(inverted)})) begin")
        lines.append(f"          if (errors[{index}] == 0) first_error[{index}] = n;")
        lines.append(f"          errors[{index}]++;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      sent[{index}][n] = 1'($urandom_range(0, 1));")
        lines.append(f"      {port} = sent[{index}][n];")
    lines.append("    end")
    for index, (port, output, flops, inverted) in enumerate(found):
        lines.append(f'    $display("CHAIN {port} {output} flops {flops} checked %0d errors %0d first %0d", '
                     f"checked[{index}], errors[{index}], first_error[{index}]);")
    lines += ["    $finish;", "  end", ""]
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines += ["", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks' netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--liberty-list", required=True, help="file naming the typical Liberty files")
    parser.add_argument("--report", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--clocks", default="clk", help="clock ports, toggled together at 10 ns")
    parser.add_argument("--ones", default="rst_n presetn scan_en test_mode", help="inputs held at 1")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    modules = scan_chains.parse_netlists(args.netlists)
    found = scan_chains.chains(modules, args.top)
    for port, output, flops, inverted in found:
        print(f"chain {port} -> {output}: {flops} flops, {'inverted' if inverted else 'not inverted'}")
    if args.report:
        own = {int(re.sub(r"\D", "", port)): flops for port, _, flops, _ in found}
        for chain, length in scan_chains.read_report(args.report).items():
            if own.get(chain) != length:
                fail(f"chain {chain}: {own.get(chain)} flops in the netlist, {length} in {args.report}")
        print(f"chain lengths agree with {args.report}")

    module = modules[args.top]
    clocks = [clock for clock in args.clocks.split() if clock in module.ports]
    if not clocks:
        fail(f"{args.top} has none of the clock ports {args.clocks}")
    masters = {}
    for each in modules.values():
        for master, pins in each.instances.values():
            masters[master] = masters.get(master, False) or bool(pins)
    sources = cell_models(args.liberty_list, args.out_dir, masters)
    bench_file = os.path.join(args.out_dir, "scan_flush_bench.sv")
    bench(module, found, clocks, set(args.ones.split()), bench_file)

    for model in args.models:
        if not os.path.exists(model):
            fail(f"missing input {model}")
    build = os.path.join(args.out_dir, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_flush_bench",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", build, *sources, *args.models, *args.netlists, bench_file],
        os.path.join(args.out_dir, "verilator.log"))
    log = os.path.join(args.out_dir, "shift.log")
    run([os.path.join(build, "Vscan_flush_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)

    with open(log) as stream:
        results = re.findall(r"^CHAIN (\S+) (\S+) flops (\d+) checked (\d+) errors (\d+) first (-?\d+)", stream.read(), re.M)
    if len(results) != len(found):
        fail(f"the bench reported {len(results)} of {len(found)} chains; see {log}")
    failed = 0
    for port, output, flops, checked, errors, first in results:
        print(f"shift {port} -> {output}: {flops} flops, {checked} bits checked, {errors} wrong"
              + (f" (first at cycle {first})" if int(errors) else ""))
        if int(errors) or int(checked) < EXTRA_CYCLES:
            failed += 1
    if failed:
        fail(f"{failed} of {len(results)} chains of {args.top} do not shift")
    print(f"PASS: every chain of {args.top} shifts")


if __name__ == "__main__":
    main()
