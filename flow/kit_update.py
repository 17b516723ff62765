#!/usr/bin/env python3
"""Kit update copies"""

import argparse
import os
import re
import sys

# Layer numbers of the extraction rules: li1 is 1, met1 is 2 and so on up to met5 at 6
RCX_LAYER_NUMBER = {"li1": 1, "met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}


def fail(message):
    print(f"kit_update: error: {message}", file=sys.stderr)
    sys.exit(1)


def scale_text(value, scale):
    """Scale a number written in a view and write it back with the same precision."""
    digits = len(re.sub(r"[^0-9]", "", value.split("e")[0].split("E")[0]).lstrip("0")) or 1
    return f"{float(value) * scale:.{max(digits, 6)}g}"


def liberty_without(text, banned):
    """Remove the cell groups named in banned from a Liberty file; return text and names removed."""
    out = []
    removed = []
    position = 0
    header = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', re.M)
    for match in header.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        if name not in banned:
            continue
        # Find the brace that closes this group, outside quoted strings
        depth = 0
        quoted = False
        index = match.end() - 1
        while index < len(text):
            char = text[index]
            if char == '"':
                quoted = not quoted
            elif not quoted and char == "{":
                depth += 1
            elif not quoted and char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            fail(f"unclosed cell group {name}")
        end = index + 1
        # Take the rest of the closing line and one blank line after it
        while end < len(text) and text[end] in " \t":
            end += 1
        if text.startswith("\n", end):
            end += 1
        if text.startswith("\n", end):
            end += 1
        out.append(text[position:match.start()])
        position = end
        removed.append(name)
    out.append(text[position:])
    return "".join(out), removed


def lef_without(text, banned):
    """Remove the MACRO blocks named in banned from a LEF file."""
    lines = text.splitlines(keepends=True)
    out = []
    removed = []
    skip = None
    for line in lines:
        if skip is None:
            match = re.match(r"^\s*MACRO\s+(\S+)\s*$", line)
            if match and match.group(1) in banned:
                skip = match.group(1)
                removed.append(skip)
                continue
            out.append(line)
        elif re.match(rf"^\s*END\s+{re.escape(skip)}\s*$", line):
            skip = None
    if skip is not None:
        fail(f"unclosed MACRO {skip}")
    return "".join(out), removed


def tech_lef_scaled(text, layers, scale):
    """Multiply CAPACITANCE CPERSQDIST and EDGECAPACITANCE of the named routing layers."""
    out = []
    layer = None
    changed = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        elif layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
        if layer in layers:
            match = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
            if match:
                line = match.group(1) + scale_text(match.group(2), scale) + match.group(3)
                changed.append(f"{layer} {match.group(1).split()[0]}")
        out.append(line)
    return "".join(out), changed


def rc_script_scaled(text, layers, scale):
    """Multiply the -capacitance of the named layers in a set_layer_rc script."""
    out = []
    changed = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$", line, re.S)
        if match and match.group(2) in layers:
            line = match.group(1) + scale_text(match.group(3), scale) + match.group(4)
            changed.append(match.group(2))
        out.append(line)
    return "".join(out), changed


def rules_scaled(text, layers, scale):
    """Multiply the two capacitance columns (coupling and fringe) of every table of the named
    layers, except their resistance tables (RESOVER), whose rows hold no capacitance."""
    numbers = {RCX_LAYER_NUMBER[layer] for layer in layers}
    out = []
    scaled_rows = 0
    in_table = False
    scaling = False
    for line in text.splitlines(keepends=True):
        match = re.match(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if match:
            scaling = int(match.group(1)) in numbers and match.group(2) != "RESOVER"
        if line.startswith("DIST count"):
            in_table = True
            out.append(line)
            continue
        if line.startswith("END DIST"):
            in_table = False
        if in_table and scaling:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unexpected table row: {line.strip()}")
            fields[1] = scale_text(fields[1], scale)
            fields[2] = scale_text(fields[2], scale)
            line = " ".join(fields) + "\n"
            scaled_rows += 1
        out.append(line)
    return "".join(out), scaled_rows


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the run-time copies")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the corners")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc-script", required=True, help="set_layer_rc script of the platform")
    parser.add_argument("--rules", nargs="+", required=True, help="extraction rules of the corners")
    parser.add_argument("--banned", nargs="+", required=True, help="cell names to remove")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers whose capacitance rises")
    parser.add_argument("--scale", type=float, required=True, help="capacitance factor of those layers")
    args = parser.parse_args()

    for layer in args.layers:
        if layer not in RCX_LAYER_NUMBER:
            fail(f"unknown layer {layer}")
    if args.scale < 1.0:
        fail("the update only tightens: the scale must be 1 or more")
    banned = set(args.banned)
    notes = [f"capacitance x {args.scale} on {' '.join(args.layers)}", f"banned: {' '.join(sorted(banned))}"]

    for path in args.liberty:
        text, removed = liberty_without(read(path), banned)
        write(os.path.join(args.out, "lib", os.path.basename(path)), text)
        notes.append(f"{os.path.basename(path)}: removed {len(removed)} cells: {' '.join(sorted(removed))}")

    text, removed = lef_without(read(args.cell_lef), banned)
    write(os.path.join(args.out, "lef", os.path.basename(args.cell_lef)), text)
    notes.append(f"{os.path.basename(args.cell_lef)}: removed {len(removed)} macros: {' '.join(sorted(removed))}")

    text, changed = tech_lef_scaled(read(args.tech_lef), set(args.layers), args.scale)
    if len(changed) != 2 * len(args.layers):
        fail(f"expected area and edge capacitance of each layer in {args.tech_lef}, found {changed}")
    write(os.path.join(args.out, "lef", os.path.basename(args.tech_lef)), text)
    notes.append(f"{os.path.basename(args.tech_lef)}: scaled {', '.join(changed)}")

    text, changed = rc_script_scaled(read(args.rc_script), set(args.layers), args.scale)
    if sorted(changed) != sorted(args.layers):
        fail(f"expected one set_layer_rc line per layer in {args.rc_script}, found {changed}")
    write(os.path.join(args.out, "platform", os.path.basename(args.rc_script)), text)
    notes.append(f"{os.path.basename(args.rc_script)}: scaled {' '.join(changed)}")

    for path in args.rules:
        text, rows = rules_scaled(read(path), args.layers, args.scale)
        if rows == 0:
            fail(f"no table rows scaled in {path}")
        write(os.path.join(args.out, "rcx", os.path.basename(path)), text)
        notes.append(f"{os.path.basename(path)}: scaled {rows} table rows")

    write(os.path.join(args.out, "update.txt"), "\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    main()
