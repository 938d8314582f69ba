#!/usr/bin/env python3
"""Clock trunk layers of a routed DEF, and the layer of the clock pin."""

import argparse
import collections
import json
import re
import sys

# clock-passing cells of the kit: (input, output) by master prefix
PASSING = (("BUF", "A", "Y"), ("INV", "A", "Y"), ("HB", "A", "Y"), ("ICG", "CLK", "GCLK"))
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


def read_json(path):
    """A JSON file, such as a sign-off report.json; fails where it is missing or unreadable."""
    try:
        return json.loads(read(path))
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


class Lef:
    """Routing layer order, via layers, and masters' sizes and pin directions."""

    def __init__(self, paths):
        self.layers = []
        self.vias = {}
        self.sizes = {}
        self.directions = collections.defaultdict(dict)
        for path in paths:
            self.parse(read(path))
        if not self.layers:
            fail("no routing layer in the LEF files")

    def parse(self, text):
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body) and name not in self.layers:
                self.layers.append(name)
        for name, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END \1\b", text, re.M | re.S):
            self.vias[name] = re.findall(r"^\s*LAYER (\S+)", body, re.M)
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                self.directions[name][pin] = direction.group(1) if direction else "INPUT"


def def_vias(text, lef, path):
    """Routing layers of the DEF's own vias, added to the LEF's."""
    vias = dict(lef.vias)
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            name = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[name] = words[at + 1:at + 4]
            else:
                vias[name] = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
    routing = {}
    for name, layers in vias.items():
        metals = sorted({layer for layer in layers if layer in lef.layers}, key=lef.layers.index)
        if len(metals) == 2:
            routing[name] = metals
    return routing


def read_components(text, lef, path, dbu):
    """Outline (x0, y0, x1, y1) in um and master of every instance."""
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read component '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if master not in lef.sizes:
            fail(f"{path}: no LEF size for master {master} of {name}")
        if not place:
            components[name] = (master, None)
            continue
        width, height = lef.sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        components[name] = (master, (x, y, x + width, y + height))
    return components


def read_pins(text, path, dbu):
    """Layers and outlines of every port pin."""
    pins = collections.defaultdict(list)
    for statement in section(text, "PINS", path).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        for port in re.split(r"\+ PORT", statement):
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(value) for value in layer.groups()[1:]]
                pins[name.group(1)].append((layer.group(1), ((x + min(box[0], box[2])) / dbu, (y + min(box[1], box[3])) / dbu,
                                                             (x + max(box[0], box[2])) / dbu, (y + max(box[1], box[3])) / dbu)))
    return pins


def read_nets(text, path):
    """Connections and routing words of every net."""
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: cannot read net '{statement.strip()[:80]}'")
        name = words[1]
        connections = []
        routing = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        in_routing = False
        for position in range(index, len(words)):
            word = words[position]
            if word == "+" and position + 1 < len(words):
                in_routing = words[position + 1] in ROUTING_KEYWORDS
                continue
            if in_routing and word not in ROUTING_KEYWORDS:
                routing.append(word)
        nets[name] = (connections, routing)
    return nets


def shapes(routing, vias, net, dbu):
    """Wires, patches and vias of a net: (kind, layers, box in um)."""
    found = []
    for element in " ".join(routing).split(" NEW "):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        index = 1
        point = None
        while index < len(words):
            word = words[index]
            if word in ("TAPER", "SHAPE"):
                index += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    found.append(("wire", (layer,), box(point, (x, y), dbu)))
                point = (x, y)
                index = end + 1
                continue
            if word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                found.append(("patch", (layer,), box((point[0] + values[0], point[1] + values[1]),
                                                     (point[0] + values[2], point[1] + values[3]), dbu)))
                index += 7
                continue
            if word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
                index = end + 1
                continue
            if word in vias:
                found.append(("via", tuple(vias[word]), box(point, point, dbu)))
                bottom, top = vias[word]
                layer = top if layer == bottom else bottom
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                continue
            fail(f"net {net}: cannot read routing word '{word}' in '{element[:100]}'")
    return found


def box(first, second, dbu):
    return (min(first[0], second[0]) / dbu, min(first[1], second[1]) / dbu,
            max(first[0], second[0]) / dbu, max(first[1], second[1]) / dbu)


def inside(shape, window, margin):
    return (shape[0] >= window[0] - margin and shape[1] >= window[1] - margin and
            shape[2] <= window[2] + margin and shape[3] <= window[3] + margin)


def covered(shape, windows, margin):
    """Whether every point of a wire lies within reach of the net's outlines.

    Pin access off the trunk layers is allowed there, which also passes a
    short hop between two cells that sit close together.
    """
    if any(inside(shape, window, margin) for window in windows):
        return True
    horizontal = shape[3] - shape[1] <= shape[2] - shape[0]
    across = (shape[1], shape[3]) if horizontal else (shape[0], shape[2])
    start, end = (shape[0], shape[2]) if horizontal else (shape[1], shape[3])
    spans = []
    for window in windows:
        low = (window[1] if horizontal else window[0]) - margin
        high = (window[3] if horizontal else window[2]) + margin
        if across[0] >= low and across[1] <= high:
            spans.append(((window[0] if horizontal else window[1]) - margin,
                          (window[2] if horizontal else window[3]) + margin))
    reached = start
    for low, high in sorted(spans):
        if low > reached:
            break
        reached = max(reached, high)
    return reached >= end


def passing(master):
    for prefix, source, output in PASSING:
        if master.startswith(prefix):
            return source, output
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--layers", required=True, help="trunk layers, such as M5-M6")
    parser.add_argument("--clock-ports", default="clk pclk", help="clock ports the trace starts from")
    parser.add_argument("--pin-layer", default="clk=M6", help="PORT=LAYER: the layer that a clock port must be on")
    parser.add_argument("--margin", type=float, default=1.0, help="pin access reach around a cell or pin outline, um")
    parser.add_argument("--blocks", default="rme_core", help="hardened blocks, whose clock pin a trunk may feed")
    parser.add_argument("--clock-gates-in-trunk", action="store_true",
                        help="count a net into clock gates as trunk, as if the gates were buffers")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    lef = Lef(args.lef)
    blocks = set(args.blocks.split())
    low, high = args.layers.split("-")
    if low not in lef.layers or high not in lef.layers:
        fail(f"unknown trunk layers {args.layers}")
    allowed = set(lef.layers[lef.layers.index(low):lef.layers.index(high) + 1])

    text = read(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{args.def_file}: no UNITS")
    dbu = int(units.group(1))
    vias = def_vias(text, lef, args.def_file)
    components = read_components(text, lef, args.def_file, dbu)
    pins = read_pins(text, args.def_file, dbu)
    nets = read_nets(text, args.def_file)
    level = args.level or args.def_file
    failures = []

    # clock pin layer
    port, layer = args.pin_layer.split("=")
    if port not in pins:
        failures.append(f"port {port} has no placed pin")
    for pin_layer, _ in pins.get(port, []):
        print(f"pin {port} of {level}: {pin_layer} (required {layer})")
        if pin_layer != layer:
            failures.append(f"port {port} is on {pin_layer}, not {layer}")

    # nets of each instance pin and port
    net_of = {}
    for name, (connections, _) in nets.items():
        for connection in connections:
            net_of[connection] = name

    # trace the clock network from the ports
    starts = [net_of[("PIN", port)] for port in args.clock_ports.split() if ("PIN", port) in net_of]
    if not starts:
        fail(f"{level}: none of the clock ports {args.clock_ports} is on a net")
    clock_nets = []
    seen = set(starts)
    queue = list(starts)
    while queue:
        net = queue.pop(0)
        clock_nets.append(net)
        for instance, pin in nets[net][0]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            rule = passing(master)
            if rule and pin == rule[0]:
                following = net_of.get((instance, rule[1]))
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)

    # A trunk net drives only buffers and inverters of the tree, or a hardened
    # core's clock pin. A clock gate ends the tree above it, as a register
    # does, since the tree builder balances it as a sink.
    trunks = []
    for net in clock_nets:
        loads = []
        trunk = True
        for instance, pin in nets[net][0]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if lef.directions[master].get(pin, "INPUT") == "OUTPUT":
                continue
            loads.append(instance)
            rule = passing(master)
            gate = master.startswith("ICG") and not args.clock_gates_in_trunk
            if not (rule and pin == rule[0] and not gate) and master not in blocks:
                trunk = False
        if trunk and loads:
            trunks.append(net)
    if not trunks:
        fail(f"{level}: no trunk net found from {args.clock_ports}")

    # layers of each trunk net
    print(f"trunk nets of {level} (layers {args.layers}, pin access within {args.margin:g} um of a cell or pin on the net):")
    used_by_level = collections.Counter()
    longest_access = (0.0, "")
    for net in trunks:
        connections, routing = nets[net]
        if not routing:
            failures.append(f"trunk net {net} has no routing")
            print(f"  {net}: no routing")
            continue
        windows = []
        for instance, pin in connections:
            if instance == "PIN":
                windows += [outline for _, outline in pins.get(pin, [])]
            elif components[instance][1]:
                windows.append(components[instance][1])
        lengths = collections.Counter()
        access = collections.Counter()
        access_vias = 0
        for kind, layers, outline in shapes(routing, vias, net, dbu):
            length = (outline[2] - outline[0]) + (outline[3] - outline[1])
            if all(layer in allowed for layer in layers):
                if kind != "via":
                    lengths[layers[0]] += length
                continue
            reach = covered(outline, windows, args.margin) if kind == "wire" else \
                any(inside(outline, window, args.margin) for window in windows)
            if reach:
                if kind == "via":
                    access_vias += 1
                    continue
                access[layers[0]] += length
                if length > longest_access[0]:
                    longest_access = (length, f"{net} on {layers[0]}")
                continue
            where = f"({outline[0]:.3f}, {outline[1]:.3f}) to ({outline[2]:.3f}, {outline[3]:.3f})"
            failures.append(f"trunk net {net}: {kind} on {'/'.join(layers)} at {where}, away from its pins")
        used_by_level.update(lengths)
        trunk_text = ", ".join(f"{layer} {lengths[layer]:.1f} um" for layer in sorted(lengths, key=lef.layers.index))
        access_text = ", ".join(f"{layer} {access[layer]:.2f} um" for layer in sorted(access, key=lef.layers.index))
        print(f"  {net}: {trunk_text or 'no trunk wire'}; pin access {access_vias} vias"
              + (f", wires {access_text}" if access_text else ""))

    total = ", ".join(f"{layer} {used_by_level[layer]:.0f} um" for layer in sorted(used_by_level, key=lef.layers.index))
    print(f"trunk layers of {level}: {len(trunks)} nets of {len(clock_nets)} clock nets; {total}; "
          f"longest pin access wire {longest_access[0]:.2f} um ({longest_access[1] or 'none'})")
    for failure in failures[:50]:
        print(f"  violation: {failure}")
    if failures:
        fail(f"{level}: {len(failures)} trunk layer violations")
    print(f"PASS: trunk layers of {level}")


if __name__ == "__main__":
    main()
