#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys

failures = 0
passes = 0


def report(ok, item, text):
    global failures, passes
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    if ok:
        passes += 1
    else:
        failures += 1


def read(path):
    with open(path) as handle:
        return handle.read()


def def_layout(text):
    """Die size, pins (name -> direction and port shapes) and components (name -> cell) of a DEF."""
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not head:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        shapes = set()
        for layer, a, b, c, d, x, y in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", entry):
            shapes.add((layer, int(x) + int(a), int(y) + int(b), int(x) + int(c), int(y) + int(d)))
        pins[head.group(1)] = ((direction.group(1) if direction else "INOUT").upper(), shapes)
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[name.replace("\\", "")] = cell
    return dbu, (x1 - x0, y1 - y0), pins, components


def lef_abstract(text, dbu):
    """Size and pins (name -> direction and port shapes in database units) of a LEF abstract."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                shapes.add((layer,) + tuple(round(float(value) * dbu) for value in match.groups()))
        pins[name] = (direction.group(1).upper() if direction else "INOUT", shapes)
    return (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)) if size else None, pins


def netlist_instances(text):
    found = {}
    for cell, name in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        found[name.lstrip("\\")] = cell
    return found


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the routed layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--pins", required=True, help="pin-order file")
    parser.add_argument("--other-pins", help="pin-order file of the other level, which must be the same")
    parser.add_argument("--order-pins", help="pin-order file of a level in another outline, whose signal pins must "
                        "stand in the same order along the same edges")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, with and without supplies")
    args = parser.parse_args()

    dbu, die, def_pins, components = def_layout(read(args.layout))
    size, lef_pins = lef_abstract(read(args.lef), dbu)

    # Outline
    report(size == die, "outline", f"abstract {size}, layout {die} (database units)")

    # Pins: names, directions and shapes
    problems = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            problems.append(f"{name} missing from the abstract")
        elif name not in def_pins:
            problems.append(f"{name} not in the layout")
        elif def_pins[name] != lef_pins[name]:
            problems.append(f"{name}: abstract {sorted(lef_pins[name][1])[:2]} {lef_pins[name][0]}, "
                            f"layout {sorted(def_pins[name][1])[:2]} {def_pins[name][0]}")
    report(not problems and bool(def_pins), "pins", "; ".join(problems[:5]) if problems else
           f"{len(def_pins)} pins with {sum(len(shapes) for _, shapes in def_pins.values())} shapes equal")

    # Pin order: each line is a shape of the abstract, on its nearest edge, numbered along it
    problems = []
    lines = [line.split() for line in read(args.pins).splitlines() if line and not line.startswith("#")]
    shapes = {(name, shape[0], (shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2)
              for name, (_, found) in lef_pins.items() for shape in found}
    listed = set()
    last = {}
    for fields in lines:
        if len(fields) != 7:
            problems.append(f"unreadable line {' '.join(fields)}")
            continue
        edge, order, name, _, layer, x, y = fields
        x, y = round(float(x) * dbu), round(float(y) * dbu)
        key = (name, layer, x, y)
        if key not in shapes:
            problems.append(f"{name} on {layer} at {fields[5]}, {fields[6]} is no pin shape of the abstract")
        listed.add(key)
        distance = {"south": y, "north": die[1] - y, "west": x, "east": die[0] - x}
        if edge not in distance or distance[edge] != min(distance.values()):
            problems.append(f"{name} is not on the {edge} edge")
            continue
        along = x if edge in ("south", "north") else y
        if int(order) != last.get(edge, (0, -1))[0] + 1 or along < last.get(edge, (0, -1))[1]:
            problems.append(f"{name} out of order on the {edge} edge")
        last[edge] = (int(order), along)
    missing = shapes - listed
    if missing:
        problems.append(f"{len(missing)} pin shapes not listed, such as {sorted(missing)[0][0]}")
    report(not problems and bool(lines), "pin_order", "; ".join(problems[:5]) if problems else
           f"{len(lines)} lines, each a pin shape of the abstract in order along its edge")

    if args.other_pins:
        same = read(args.pins) == read(args.other_pins)
        report(same, "same_order", f"{args.pins} {'equals' if same else 'differs from'} {args.other_pins}")

    # Signal pins in the other level's order along each edge, where the places differ by design
    if args.order_pins:
        def signal_order(text):
            order = {}
            for fields in (line.split() for line in text.splitlines() if line and not line.startswith("#")):
                if len(fields) != 7:
                    raise SystemExit(f"FAIL read: unreadable pin-order line {' '.join(fields)}")
                if fields[2] not in ("VDD", "VSS"):
                    order.setdefault(fields[0], []).append(fields[2])
            return order
        mine = signal_order(read(args.pins))
        theirs = signal_order(read(args.order_pins))
        problems = []
        for edge in sorted(set(mine) | set(theirs)):
            here, there = mine.get(edge, []), theirs.get(edge, [])
            if here != there:
                first = next((index for index, (a, b) in enumerate(zip(here, there)) if a != b), min(len(here), len(there)))
                problems.append(f"{edge} edge differs at pin {first + 1} ({len(here)} pins against {len(there)})")
        report(not problems and bool(mine), "signal_order", "; ".join(problems) if problems else
               f"{sum(len(names) for names in mine.values())} signal pins in the order of {args.order_pins}")

    # Netlists: the layout's instances and cells
    for path in args.netlist:
        instances = netlist_instances(read(path))
        missing = sorted(set(components) - set(instances))
        extra = sorted(set(instances) - set(components))
        other = sorted(name for name in set(components) & set(instances) if components[name] != instances[name])
        problems = ([f"{len(missing)} instances missing, such as {missing[0]}"] if missing else []) + \
                   ([f"{len(extra)} instances not in the layout, such as {extra[0]}"] if extra else []) + \
                   ([f"{len(other)} with another cell, such as {other[0]}"] if other else [])
        report(not problems, f"netlist {path}", "; ".join(problems) if problems else
               f"{len(instances)} instances with the layout's cells")

    print(f"check_views: {passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
