#!/usr/bin/env python3
"""Prefix structure of the counter step in a synthesized netlist

The 100 MHz grade writes the counter step's +2 and -1 conditions as Kogge-Stone AND trees whose
levels are kept as wires (ones[L][k] and zeros[L][k], L = 1 to 4). This check reads the flat netlist
and, for every step instance, requires each level wire that the tree computes (k >= 2^(L-1)) to be
driven by a cell with two signal inputs, one of which is the same tree's wire of the level below,
so that no condition is built as a chain through the word.
"""

import re
import sys
from collections import defaultdict

LEVELS = 4
WIDTHS = {"ones": 15, "zeros": 16}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


def cells_of(path):
    """Instances of a flat netlist: (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    found = []
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        found.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return found


def canonical(tree, level, index):
    """The level whose wire carries tree[level][index], since levels pass the low bits on."""
    while level > 0 and index < (1 << (level - 1)):
        level -= 1
    return level


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_prefix.py NETLIST.v")
    cells = cells_of(sys.argv[1])
    drivers = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, [n for p, n in pins.items() if p not in OUTPUT_PINS])
    wire = re.compile(r"^(.*u_(?:low|high)_step)\.(ones|zeros)\[(\d)\]\[(\d+)\]$")
    instances = defaultdict(set)
    for net in drivers:
        match = wire.match(net)
        if match:
            instances[match.group(1)].add(net)
    failures = []
    checked = 0
    for instance in sorted(instances):
        for tree, width in WIDTHS.items():
            for level in range(1, LEVELS + 1):
                span = 1 << (level - 1)
                for index in range(span, width):
                    net = f"{instance}.{tree}[{level}][{index}]"
                    checked += 1
                    if net not in drivers:
                        failures.append(f"{net}: no cell drives it")
                        continue
                    cell, name, inputs = drivers[net]
                    if len(inputs) != 2:
                        failures.append(f"{net}: driven by {cell} {name} with {len(inputs)} inputs, not two")
                        continue
                    if level > 1:
                        below = f"{instance}.{tree}[{canonical(tree, level - 1, index)}][{index}]"
                        if canonical(tree, level - 1, index) > 0 and below not in inputs:
                            failures.append(f"{net}: {cell} {name} does not read {below}")
    if len(instances) != 16:
        failures.append(f"{len(instances)} step instances found, expected 16 (two in each of 8 bank slices)")
    for failure in failures[:20]:
        print(f"FAIL prefix {failure}")
    print(f"check_prefix: {len(instances)} step instances, {checked} level wires, {len(failures)} failures")
    print("PASS" if not failures else "FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
