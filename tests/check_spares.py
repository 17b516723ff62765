#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import fnmatch
import math
import re
import sys
import time
from collections import Counter

PREFIX = "sky130_fd_sc_hd__"
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(?:(tie)|([a-z0-9_]+)_(\d+))$")
ADORNMENT = re.compile(r"^([!-/:-@\[-`{-~])\1+\s*$")
TABLE_BORDER = re.compile(r"^=+( +=+)+\s*$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SECTIONS = ("COMPONENTS", "PINS", "NETS")
LISTED = 20

failures = 0


class ReadError(Exception):
    pass


def fail(item, text):
    global failures
    failures += 1
    print(f"FAIL {item}: {text}")


def progress(text):
    print(f"check_spares: {text}", flush=True)


def net_text(net):
    return f"net {net}" if net else "no net"


# Specification table

def section_lines(path, title):
    """Body of the section with this title, up to the next title of its level or above."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    titles = []
    for index in range(len(lines) - 1):
        text = lines[index].rstrip()
        underline = ADORNMENT.match(lines[index + 1])
        if not text or text[0].isspace() or ADORNMENT.match(text) or not underline:
            continue
        if len(lines[index + 1].rstrip()) < len(text):
            continue
        overline = index > 0 and lines[index - 1].rstrip() == lines[index + 1].rstrip()
        titles.append((index, text, (underline.group(1), overline)))

    # RST ranks title styles in the order they first appear
    levels = {}
    for _, _, style in titles:
        levels.setdefault(style, len(levels))

    for number, (index, text, style) in enumerate(titles):
        if text != title:
            continue
        end = len(lines)
        for later, _, later_style in titles[number + 1:]:
            if levels[later_style] <= levels[style]:
                end = later
                break
        return lines[index + 2:end]
    raise ReadError(f"{path} has no section titled {title!r}")


def simple_table(lines, where):
    """Header and rows of the first RST simple table in the lines."""
    borders = [index for index, line in enumerate(lines) if TABLE_BORDER.match(line)]
    if len(borders) < 3:
        raise ReadError(f"no simple table with a header in {where}")
    top, middle, bottom = borders[:3]
    if not lines[top].rstrip() == lines[middle].rstrip() == lines[bottom].rstrip():
        raise ReadError(f"the borders of the table in {where} differ")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[top])]

    def split(line):
        fields = []
        for number, (start, end) in enumerate(spans):
            if number == len(spans) - 1:
                fields.append(line[start:].strip())
                continue
            if line[end:spans[number + 1][0]].strip():
                raise ReadError(f"the table line {line.strip()!r} in {where} does not fit its columns")
            fields.append(line[start:end].strip())
        return fields

    # Header lines, joined by column
    header = [""] * len(spans)
    for line in lines[top + 1:middle]:
        header = [f"{old} {new}".strip() for old, new in zip(header, split(line))]

    rows = []
    for line in lines[middle + 1:bottom]:
        if not line.strip():
            continue
        fields = split(line)
        if not fields[0]:
            raise ReadError(f"the table line {line.strip()!r} in {where} continues a row")
        rows.append(fields)
    return header, rows


def read_inventory(path):
    """Cell types and the rows of the spare table: kind -> islands, cells, per-island counts."""
    where = f"the section Spare cells of {path}"
    header, rows = simple_table(section_lines(path, "Spare cells"), where)
    for column in ("Kind", "Islands", "Cells"):
        if column not in header:
            raise ReadError(f"the table in {where} has no column {column}")
    types = [column for column in header if column not in ("Kind", "Islands", "Cells")]
    if not types or not rows:
        raise ReadError(f"the table in {where} lists no cell types or no kinds")

    kinds = {}
    for fields in rows:
        values = dict(zip(header, fields))
        try:
            kinds[values["Kind"]] = {
                "islands": int(values["Islands"]),
                "cells": int(values["Cells"]),
                "counts": {cell_type: int(values[cell_type]) for cell_type in types},
            }
        except ValueError:
            raise ReadError(f"the row {values['Kind']} of the table in {where} holds a value "
                            "that is not a whole number") from None
    return types, kinds


# Cell pins

def read_library(path):
    """Signal pins of each cell in a LEF: cell -> {pin: direction}."""
    progress(f"reading {path}")
    library = {}
    macro = pin = direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                library[macro] = {}
            elif macro and pin is None and words[0] == "PIN" and len(words) > 1:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                direction = words[1].rstrip(";")
            elif pin and words[0] == "USE" and len(words) > 1:
                use = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    library[macro][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and macro and words[1] == macro:
                macro = None
    if not library:
        raise ReadError(f"{path} defines no cells")
    progress(f"{len(library)} cells in the LEF")
    return library


def signal_pins(library, cell):
    """Inputs and outputs of a cell, or None when the LEF does not give every direction."""
    pins = library.get(cell)
    if pins is None or any(direction not in ("INPUT", "OUTPUT", "INOUT") for direction in pins.values()):
        return None
    inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
    outputs = sorted(pin for pin, direction in pins.items() if direction != "INPUT")
    return inputs, outputs


# Layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.ports = {}
        self.spare_pins = {}
        self.tie_nets = {}
        self.doubled = []


def add_component(layout, words, where):
    if len(words) < 4 or words[0] != "-":
        raise ReadError(f"{where}: cannot parse the component {' '.join(words)!r}")
    name, cell = words[1], sys.intern(words[2])
    place = (None, None, None)
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                raise ReadError(f"{where}: cannot parse the place of {name}")
            place = (int(words[index + 2]), int(words[index + 3]), sys.intern(words[index + 5]))
            break
    if name in layout.components:
        raise ReadError(f"{where}: the component {name} appears twice")
    layout.components[name] = (cell,) + place


def add_port(layout, words, where):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{where}: cannot parse the pin {' '.join(words)!r}")
    direction = None
    if "DIRECTION" in words:
        direction = words[words.index("DIRECTION") + 1]
    layout.ports[words[1]] = direction


def add_connections(layout, net, words, where):
    """Record the ( instance pin ) pairs of a net; False once its connection list has ended."""
    index = 0
    while index < len(words):
        if words[index] in ("+", ";"):
            return False
        try:
            close = words.index(")", index)
        except ValueError:
            close = -1
        if words[index] != "(" or close < index + 3:
            raise ReadError(f"{where}: cannot parse the connections of net {net}")
        instance, pin = words[index + 1], words[index + 2]
        if instance == "*":
            raise ReadError(f"{where}: net {net} connects every instance's {pin}")
        if net.startswith("spare_") and net.endswith("_lo"):
            layout.tie_nets.setdefault(net, []).append((instance, pin))
        if instance.startswith("spare_"):
            if (instance, pin) in layout.spare_pins:
                layout.doubled.append((instance, pin, layout.spare_pins[(instance, pin)], net))
            else:
                layout.spare_pins[(instance, pin)] = net
        index = close + 1
    return True


def read_def(path, with_nets=True):
    """Stream a DEF once: components, and with nets also ports and the nets of spares."""
    progress(f"reading {path}")
    layout = Layout(path)
    declared = {}
    counted = Counter()
    section = None
    statement = []
    net = None
    listing = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # Section boundaries
            if section is None:
                if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement or net:
                    raise ReadError(f"{path} line {number}: {section} ends inside a statement")
                progress(f"{counted[section]} {section.lower()}")
                section = None
                if words[1] == "COMPONENTS" and not with_nets:
                    break
                continue

            where = f"{path} line {number}"
            if section == "COMPONENTS":
                statement += words
                if words[-1] == ";":
                    add_component(layout, statement, where)
                    counted[section] += 1
                    statement = []
            elif section == "PINS":
                statement += words
                if words[-1] == ";":
                    add_port(layout, statement, where)
                    counted[section] += 1
                    statement = []
            else:
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise ReadError(f"{where}: cannot parse the net statement {line.strip()!r}")
                    net, listing = words[1], True
                    counted[section] += 1
                    words = words[2:]
                if listing:
                    listing = add_connections(layout, net, words, where)
                if words and words[-1] == ";":
                    net = None

    # Declared counts
    if section is not None:
        raise ReadError(f"{path} ends inside its {section} section")
    needed = ("COMPONENTS", "PINS", "NETS") if with_nets else ("COMPONENTS",)
    for name in needed:
        if name not in declared:
            raise ReadError(f"{path} has no {name} section")
    for name in needed:
        if counted[name] != declared[name]:
            fail("read", f"{path} declares {declared[name]} {name.lower()} and holds {counted[name]}")
    return layout


# Islands

def find_islands(layout):
    """Spare instances by island: island -> {name: cell}."""
    islands = {}
    for name, (cell, x, y, orientation) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail("names", f"{name} follows neither spare_ISLAND_CELL_N nor spare_ISLAND_tie")
            continue
        island, tie, named, _ = match.groups()
        short = cell[len(PREFIX):] if cell.startswith(PREFIX) else cell
        expected = "conb_1" if tie else named
        if short != expected:
            fail("names", f"{name} is a {cell}, its name says {expected}")
        if x is None:
            fail("places", f"{name} is not placed")
        islands.setdefault(island, {})[name] = cell
    if not islands:
        fail("names", f"no instance of {layout.path} is named spare_*")
    return islands


def check_counts(islands, types, kinds):
    before = failures
    letters = {}
    for kind, row in kinds.items():
        if kind[:1] in letters:
            raise ReadError(f"the kinds {letters[kind[:1]]} and {kind} start with the same letter")
        letters[kind[:1]] = kind
        if row["cells"] != row["islands"] * sum(row["counts"].values()):
            fail(f"table {kind}", f"{row['cells']} cells, but {row['islands']} islands of "
                 f"{sum(row['counts'].values())} cells make {row['islands'] * sum(row['counts'].values())}")

    # Islands against the table
    by_kind = {kind: [] for kind in kinds}
    for island, members in sorted(islands.items()):
        kind = letters.get(island[0])
        if kind is None:
            fail(f"counts {island}", f"no kind of the table starts with {island[0]!r}")
            continue
        by_kind[kind].append(island)
        found = Counter(cell[len(PREFIX):] if cell.startswith(PREFIX) else cell for cell in members.values())
        for cell_type in types:
            wanted = kinds[kind]["counts"][cell_type]
            if found[cell_type] != wanted:
                fail(f"counts {island}", f"{found[cell_type]} {cell_type}, the {kind} row has {wanted}")
        for cell_type in sorted(set(found) - set(types)):
            fail(f"counts {island}", f"{found[cell_type]} {cell_type}, a type the table does not list")
        ties = sorted(name for name, cell in members.items() if cell == PREFIX + "conb_1")
        if ties != [f"spare_{island}_tie"]:
            fail(f"tie {island}", f"tie cells {', '.join(ties) or 'none'}, not just spare_{island}_tie")

    for kind, row in kinds.items():
        if len(by_kind[kind]) != row["islands"]:
            fail(f"islands {kind}", f"{len(by_kind[kind])} islands, the table has {row['islands']}")
    total = sum(len(members) for members in islands.values())
    wanted = sum(row["cells"] for row in kinds.values())
    if total != wanted:
        fail("total", f"{total} spare cells, the table's cells add up to {wanted}")

    if failures == before:
        spread = ", ".join(f"{len(by_kind[kind])} {kind}" for kind in kinds)
        print(f"PASS counts: {len(islands)} islands ({spread}), {total} cells as in the table")


def check_references(layout, library):
    """Every spare pin on a net belongs to an instance whose cell has it."""
    for (instance, pin), net in sorted(layout.spare_pins.items()):
        placed = layout.components.get(instance)
        if placed is None:
            fail("nets", f"net {net} names {instance}, which is not a component")
        elif pin not in library.get(placed[0], {}):
            fail("nets", f"net {net} names {instance} {pin}, a pin {placed[0]} does not have")
    for instance, pin, first, second in layout.doubled:
        fail("nets", f"{instance} {pin} is on the nets {first} and {second}")


def check_tie_cell(layout, library, island):
    """The island's tie cell alone drives its tie net, and its other outputs are open."""
    tie, net = f"spare_{island}_tie", f"spare_{island}_lo"
    item = f"tie {island}"
    placed = layout.components.get(tie)
    if placed is None:
        fail(item, f"no tie cell {tie}")
        return
    pins = signal_pins(library, placed[0])
    if pins is None or "LO" not in pins[1]:
        fail(item, f"{tie} is a {placed[0]}, which has no output LO in the LEF")
        return
    driven = layout.spare_pins.get((tie, "LO"))
    if driven != net:
        fail(item, f"{tie} LO is on {net_text(driven)}, not {net}")
    for pin in pins[1]:
        if pin != "LO" and layout.spare_pins.get((tie, pin)):
            fail(f"open {island}", f"{tie} {pin} is on net {layout.spare_pins[(tie, pin)]}")

    # Other drivers of the tie net
    for instance, pin in layout.tie_nets.get(net, []):
        if (instance, pin) == (tie, "LO"):
            continue
        if instance == "PIN":
            direction = layout.ports.get(pin)
            if direction != "OUTPUT":
                fail(item, f"the port {pin} ({direction or 'no direction'}) is on {net}")
            continue
        placed = layout.components.get(instance)
        if placed is None:
            fail(item, f"{net} names {instance}, which is not a component")
            continue
        direction = library.get(placed[0], {}).get(pin)
        if direction is None:
            fail(item, f"{net} names {instance} {pin}, a pin {placed[0]} does not have in the LEF")
        elif direction != "INPUT":
            fail(item, f"{instance} {pin} ({direction.lower()}) also drives {net}")


def check_unused(layout, island, name, pins):
    """An unused spare has every input on its island's tie net and every output open."""
    net = f"spare_{island}_lo"
    inputs, outputs = pins
    for pin in inputs:
        found = layout.spare_pins.get((name, pin))
        if found != net:
            fail(f"tie {island}", f"{name} {pin} is on {net_text(found)}, not {net}")
    for pin in outputs:
        found = layout.spare_pins.get((name, pin))
        if found:
            fail(f"open {island}", f"{name} {pin} is on net {found}")


def check_used(layout, island, name, pins, tie_nets):
    """A used spare has every input on a signal net and its outputs driving nets."""
    inputs, outputs = pins
    for pin in inputs:
        found = layout.spare_pins.get((name, pin))
        if found is None:
            fail(f"used {island}", f"{name} {pin} is on no net")
        elif found in tie_nets:
            fail(f"used {island}", f"{name} {pin} is still on the tie net {found}")
    for pin in outputs:
        if not layout.spare_pins.get((name, pin)):
            fail(f"used {island}", f"{name} {pin} drives no net")


def check_pins(layout, library, islands, used_mode):
    """Check every island's tie cell and spares; return the used spares by island."""
    before = failures
    check_references(layout, library)
    tie_nets = {f"spare_{island}_lo" for island in islands}
    for net in sorted(set(layout.tie_nets) - tie_nets):
        fail("tie", f"the net {net} belongs to no island")

    used = {}
    for island, members in sorted(islands.items()):
        check_tie_cell(layout, library, island)
        net = f"spare_{island}_lo"
        for name, cell in sorted(members.items()):
            if name == f"spare_{island}_tie":
                continue
            pins = signal_pins(library, cell)
            if pins is None:
                reason = "is not in the LEF" if cell not in library else "has a pin without direction in the LEF"
                fail(f"cell {island}", f"{name}: {cell} {reason}")
                continue

            # Take a spare as used once any input leaves its tie net
            if used_mode and any(layout.spare_pins.get((name, pin)) != net for pin in pins[0]):
                used.setdefault(island, []).append(name)
                check_used(layout, island, name, pins, tie_nets)
            else:
                check_unused(layout, island, name, pins)

    if failures == before:
        spares = sum(len(members) - 1 for members in islands.values())
        print(f"PASS ties: {spares - sum(map(len, used.values()))} unused spares in {len(islands)} islands "
              "with every input on their island's tie net and every output open, each tie net driven by its "
              "tie cell alone")
        if used_mode:
            print(f"PASS used: {sum(map(len, used.values()))} used spares with every input on a signal net "
                  "and every output driving a net")
    return used


# Report

def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def group_centre(layout, pattern):
    """Mean place in um of the instances whose unescaped names match the pattern."""
    matcher = re.compile(fnmatch.translate(pattern))
    points = [(x / 1000, y / 1000) for name, (cell, x, y, orientation) in layout.components.items()
              if x is not None and matcher.match(name.replace("\\", "") if "\\" in name else name)]
    if not points:
        fail("centre", f"no placed instance of {layout.path} matches {pattern}")
        return None, 0
    return centre(points), len(points)


def report_islands(layout, islands, kinds, file_pattern, readout_pattern):
    file_centre, file_count = group_centre(layout, file_pattern)
    readout_centre, readout_count = group_centre(layout, readout_pattern)
    letters = {kind[:1]: kind for kind in kinds}

    def distance(point, other):
        return f"{math.dist(point, other):.1f}" if other else "-"

    print()
    if file_centre:
        print(f"Register file: {file_count} instances matching {file_pattern}, "
              f"centre ({file_centre[0]:.1f}, {file_centre[1]:.1f}) um")
    if readout_centre:
        print(f"Readout: {readout_count} instances matching {readout_pattern}, "
              f"centre ({readout_centre[0]:.1f}, {readout_centre[1]:.1f}) um")
    print("Places in um; the spread is the largest distance of a cell from its island's centre.")
    print()
    rows = [("Island", "Kind", "Cells", "Centre x", "Centre y", "Spread", "To file", "To readout")]
    centres = {}
    for island, members in sorted(islands.items()):
        points = [(layout.components[name][1] / 1000, layout.components[name][2] / 1000)
                  for name in members if layout.components[name][1] is not None]
        if not points:
            continue
        middle = centre(points)
        centres[island] = middle
        spread = max(math.dist(middle, point) for point in points)
        rows.append((island, letters.get(island[0], "?"), str(len(members)), f"{middle[0]:.1f}",
                     f"{middle[1]:.1f}", f"{spread:.1f}", distance(middle, file_centre),
                     distance(middle, readout_centre)))
    print_table(rows)

    # Pitch of each kind
    print()
    for kind in kinds:
        same = [point for island, point in centres.items() if letters.get(island[0]) == kind]
        if len(same) < 2:
            print(f"Pitch {kind}: - ({len(same)} {'island' if len(same) == 1 else 'islands'})")
            continue
        nearest = [min(math.dist(point, other) for other in same if other is not point) for point in same]
        print(f"Pitch {kind}: {sum(nearest) / len(nearest):.1f} um (mean distance to the nearest {kind} island, "
              f"{len(same)} islands)")
    print()


def report_used(islands, used):
    used_names = {name for names in used.values() for name in names}
    types = sorted({cell[len(PREFIX):] for members in islands.values() for cell in members.values()
                    if cell != PREFIX + "conb_1"})
    used_count, left_count = Counter(), Counter()
    for members in islands.values():
        for name, cell in members.items():
            if cell != PREFIX + "conb_1":
                (used_count if name in used_names else left_count)[cell[len(PREFIX):]] += 1

    print()
    rows = [("Type", "Used", "Left")]
    rows += [(cell_type, str(used_count[cell_type]), str(left_count[cell_type])) for cell_type in types]
    rows.append(("total", str(sum(used_count.values())), str(sum(left_count.values()))))
    print_table(rows)
    print()
    rows = [("Island", "Used", "Spares")]
    for island, names in sorted(used.items()):
        counts = Counter(islands[island][name][len(PREFIX):] for name in names)
        rows.append((island, str(len(names)), ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))))
    if len(rows) == 1:
        print("No spare is used.")
    else:
        print_table(rows)
    print()


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())


# Metal-only revision

def check_unmoved(base, layout):
    """A metal-only revision keeps every instance with its cell, place and orientation."""
    before = failures
    problems = []
    for name, placed in base.components.items():
        now = layout.components.get(name)
        if now is None:
            problems.append(f"{name} ({placed[0]}) is gone")
        elif now != placed:
            problems.append(f"{name} was {describe(placed)} and is {describe(now)}")
    problems += [f"{name} ({layout.components[name][0]}) is new" for name in layout.components
                 if name not in base.components]
    for problem in problems[:LISTED]:
        fail("unmoved", problem)
    if len(problems) > LISTED:
        fail("unmoved", f"{len(problems) - LISTED} more instances differ")
    if failures == before:
        print(f"PASS unmoved: {len(base.components)} instances with the base's cell, place and orientation")


def describe(placed):
    cell, x, y, orientation = placed
    if x is None:
        return f"an unplaced {cell}"
    return f"a {cell} at ({x / 1000:.3f}, {y / 1000:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed DEF.")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--base", action="store_true", help="the tape-out base, every spare unused")
    mode.add_argument("--used", action="store_true", help="a metal-only revision of the base")
    parser.add_argument("--spec", help="specification with the section Spare cells (--base)")
    parser.add_argument("--base-def", help="the base layout's DEF (--used)")
    parser.add_argument("--lef", required=True, help="the kit's merged cell LEF")
    parser.add_argument("--register-file", default="u_registers.u_file.*")
    parser.add_argument("--readout", default="u_readout.*")
    parser.add_argument("def_file", metavar="DEF")
    arguments = parser.parse_args()
    if arguments.base and not arguments.spec:
        parser.error("--base needs --spec")
    if arguments.used and not arguments.base_def:
        parser.error("--used needs --base-def")

    start = time.monotonic()
    try:
        library = read_library(arguments.lef)
        if arguments.base:
            types, kinds = read_inventory(arguments.spec)
            progress(f"{len(kinds)} island kinds and {len(types)} cell types in {arguments.spec}")
            layout = read_def(arguments.def_file)
            islands = find_islands(layout)
            check_counts(islands, types, kinds)
            check_pins(layout, library, islands, used_mode=False)
            report_islands(layout, islands, kinds, arguments.register_file, arguments.readout)
        else:
            base = read_def(arguments.base_def, with_nets=False)
            layout = read_def(arguments.def_file)
            check_unmoved(base, layout)
            del base
            islands = find_islands(layout)
            used = check_pins(layout, library, islands, used_mode=True)
            report_used(islands, used)
    except (OSError, ReadError, ValueError) as error:
        fail("read", str(error))

    progress(f"{time.monotonic() - start:.1f} s")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
