#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_in port."""

import argparse
import collections
import re
import sys

PASS_THROUGH = {"BUF": False, "HB": False, "INV": True}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.assigns = {}


def expand(declaration):
    """Bits of a port or wire declaration such as '[3:0] scan_in'."""
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.+)", declaration)
    high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = clean(name)
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            bits += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
    return bits


def parse_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            module = Module(clean(name))
            for statement in body.split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                keyword = statement.split()[0]
                if keyword in ("input", "output", "inout"):
                    for bit in expand(statement[len(keyword):]):
                        module.ports[bit] = keyword
                    continue
                if keyword in ("wire", "reg", "supply0", "supply1"):
                    continue
                if keyword == "assign":
                    left, right = statement[len("assign"):].split("=")
                    module.assigns[clean(right)] = clean(left)
                    continue
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not match:
                    fail(f"{path}: cannot read '{statement[:100]}' in module {module.name}")
                master, instance, connections = match.groups()
                instance = clean(instance)
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                    expression = expression.strip()
                    if expression.startswith("{"):
                        # a bus pin's bits, most significant first
                        elements = re.findall(r"\\\S+\s|[^,{}\s]+", expression)
                        for index, element in enumerate(elements):
                            pins[f"{pin}[{len(elements) - 1 - index}]"] = clean(element)
                    else:
                        pins[pin] = clean(expression)
                module.instances[instance] = (master, pins)
                for pin, net in pins.items():
                    module.loads[net].append((instance, pin))
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def step(self, module, net):
        """Next scan points from a net, through buffers and inverters.

        A hardened block's scan_in pin continues at the block's own chain.
        """
        found = []
        queue = [(net, False)]
        seen = {net}
        while queue:
            current, inverted = queue.pop(0)
            if module.ports.get(current) == "output" and current.startswith("scan_out"):
                found.append(("port", current, inverted))
            if current in module.assigns:
                following = module.assigns[current]
                if following not in seen:
                    seen.add(following)
                    queue.append((following, inverted))
            for instance, pin in module.loads.get(current, []):
                master, pins = module.instances[instance]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif master in self.modules and pin.startswith("scan_in"):
                    if pin not in self.modules[master].ports and f"{pin}[0]" in self.modules[master].ports:
                        pin = f"{pin}[0]"
                    found.append(("block", (instance, pin), inverted))
                else:
                    for prefix, inverts in PASS_THROUGH.items():
                        if master.startswith(prefix) and pin == "A" and "Y" in pins:
                            following = pins["Y"]
                            if following not in seen:
                                seen.add(following)
                                queue.append((following, inverted != inverts))
        return found

    def chain(self, module_name, port):
        """(output port, flops, inverted) of the chain that starts at a port."""
        key = (module_name, port)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net, flops, inverted = port, 0, False
        visited = set()
        while True:
            found = self.step(module, net)
            if len(found) != 1:
                where = f"{module_name} chain from {port}, after {flops} flops at net {net}"
                if not found:
                    fail(f"{where}: the chain is broken, no scan flop or scan_out follows")
                fail(f"{where}: the chain forks to {', '.join(str(entry[1]) for entry in found[:4])}")
            kind, target, step_inverted = found[0]
            inverted = inverted != step_inverted
            if kind == "port":
                result = (target, flops, inverted)
                break
            if kind == "flop":
                if target in visited:
                    fail(f"{module_name} chain from {port} loops at {target}")
                visited.add(target)
                flops += 1
                inverted = not inverted
                net = module.instances[target][1].get("QN")
                if not net:
                    fail(f"{module_name}: scan flop {target} drives nothing from QN")
                continue
            instance, pin = target
            master, pins = module.instances[instance]
            block_out, block_flops, block_inverted = self.chain(master, pin)
            flops += block_flops
            inverted = inverted != block_inverted
            net = pins.get(block_out) or pins.get(block_out.split("[")[0])
            if not net:
                fail(f"{module_name}: {instance}/{block_out} is not connected")
        self.cache[key] = result
        return result


def chains(modules, top):
    if top not in modules:
        fail(f"no module {top} in the netlists")
    module = modules[top]
    inputs = sorted((port for port, kind in module.ports.items() if kind == "input" and port.startswith("scan_in")),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not inputs:
        fail(f"{top} has no scan_in port")
    tracer = Tracer(modules)
    return [(port, *tracer.chain(top, port)) for port in inputs]


def read_report(path):
    """Flops of each chain in the flow's chain report."""
    lengths = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    for line in lines[1:]:
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{path}: cannot read '{line}'")
        lengths[int(words[0])] = int(words[2])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks' netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--out", help="chain table for the shift simulation")
    args = parser.parse_args()

    modules = parse_netlists(args.netlists)
    found = chains(modules, args.top)
    for port, output, flops, inverted in found:
        print(f"chain {port} -> {output}: {flops} flops, {'inverted' if inverted else 'not inverted'}")
    if args.report:
        own = {int(re.sub(r"\D", "", port)): flops for port, _, flops, _ in found}
        for chain, length in read_report(args.report).items():
            if own.get(chain) != length:
                fail(f"chain {chain}: {own.get(chain)} flops in the netlist, {length} in {args.report}")
        print(f"chain lengths agree with {args.report}")
    if args.out:
        with open(args.out, "w") as stream:
            for port, output, flops, inverted in found:
                stream.write(f"{port} {output} {flops} {int(inverted)}\n")


if __name__ == "__main__":
    main()
