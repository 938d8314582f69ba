#!/usr/bin/env python3
"""Copy a gate-level netlist with the pins of one instance exchanged, as a patch file names them."""
import re
import sys


def read_patch(path):
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            if len(words) != 3:
                sys.exit(f"FAIL: {path}: expected 'instance pin pin', got '{line.strip()}'")
            return words
    sys.exit(f"FAIL: {path} names no instance")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_pins.py NETLIST COPY PATCH")
    source, target, patch = sys.argv[1:]
    instance, first, second = read_patch(patch)
    text = open(source).read()

    # instance statements: cell, name (plain or escaped), connections up to ';'
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    hits = []
    for match in statement.finditer(text):
        name = match.group(2).lstrip("\\")
        if name == instance or name.startswith(instance + "$"):
            hits.append(match)
    if len(hits) != 1:
        sys.exit(f"FAIL: {len(hits)} instances match '{instance}' in {source}")
    match = hits[0]

    body = match.group(3)
    pins = {}
    for pin in (first, second):
        found = re.findall(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), body)
        if len(found) != 1 or not found[0].strip():
            sys.exit(f"FAIL: {match.group(2)} has no connected pin {pin}")
        pins[pin] = found[0].strip()
    if pins[first] == pins[second]:
        sys.exit(f"FAIL: pins {first} and {second} of {match.group(2)} share net {pins[first]}")

    swapped = re.sub(r"\.(%s|%s)\s*\(([^()]*)\)" % (re.escape(first), re.escape(second)),
                     lambda pin: ".%s(%s)" % (pin.group(1), pins[second if pin.group(1) == first else first]),
                     body)
    open(target, "w").write(text[:match.start(3)] + swapped + text[match.end(3):])
    print(f"{match.group(1)} {match.group(2)}: {first}({pins[second]}) {second}({pins[first]})")


if __name__ == "__main__":
    main()
