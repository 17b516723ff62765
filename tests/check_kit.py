#!/usr/bin/env python3
"""Kit update check"""

import argparse
import os
import re
import sys

BANNED = {
    "sky130_fd_sc_hd__dlygate4sd1_1", "sky130_fd_sc_hd__dlygate4sd2_1", "sky130_fd_sc_hd__dlygate4sd3_1",
    "sky130_fd_sc_hd__dlymetal6s2s_1", "sky130_fd_sc_hd__dlymetal6s4s_1", "sky130_fd_sc_hd__dlymetal6s6s_1",
    "sky130_fd_sc_hd__clkdlybuf4s15_1", "sky130_fd_sc_hd__clkdlybuf4s15_2",
    "sky130_fd_sc_hd__clkdlybuf4s18_1", "sky130_fd_sc_hd__clkdlybuf4s18_2",
    "sky130_fd_sc_hd__clkdlybuf4s25_1", "sky130_fd_sc_hd__clkdlybuf4s25_2",
    "sky130_fd_sc_hd__clkdlybuf4s50_1", "sky130_fd_sc_hd__clkdlybuf4s50_2",
    "sky130_fd_sc_hd__clkbuf_1", "sky130_fd_sc_hd__clkinv_1",
    "sky130_fd_sc_hd__lpflow_clkbufkapwr_1", "sky130_fd_sc_hd__lpflow_clkinvkapwr_1",
}
SCALE = 1.15
SCALED_LAYERS = ("met1", "met2", "met3")
RULES_LAYER = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}
TOLERANCE = 1e-5

failures = 0


def report(ok, what, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {what}: {detail}")
    if not ok:
        failures += 1


def read(path):
    with open(path) as handle:
        return handle.read()


def ratio_ok(old, new, ratio):
    return abs(new - old * ratio) <= TOLERANCE * abs(old * ratio) + 1e-30


def liberty_cells(text):
    """Split a Liberty file into its cell groups by name, and the text outside them."""
    cells = {}
    outside = []
    position = 0
    for match in re.finditer(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', text, re.M):
        if match.start() < position:
            continue
        depth = 0
        quoted = False
        index = match.end() - 1
        while True:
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
        outside.append(text[position:match.start()])
        cells[match.group(1)] = text[match.start():index + 1]
        position = index + 1
    outside.append(text[position:])
    return cells, "".join(outside)


def lef_macros(text):
    macros = {}
    name = None
    body = []
    for line in text.splitlines():
        match = re.match(r"^\s*MACRO\s+(\S+)\s*$", line)
        if name is None and match:
            name = match.group(1)
            body = [line]
        elif name is not None:
            body.append(line)
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                macros[name] = "\n".join(body)
                name = None
    return macros


def check_cells(kind, installed, copy, split):
    old_cells = split(read(installed))
    new_cells = split(read(copy))
    if kind == "liberty":
        old_cells, old_outside = old_cells
        new_cells, new_outside = new_cells
    left = sorted(BANNED & set(new_cells))
    missing = sorted(set(old_cells) - BANNED - set(new_cells))
    added = sorted(set(new_cells) - set(old_cells))
    changed = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name])
    problems = []
    if left:
        problems.append(f"banned cell left: {' '.join(left)}")
    if missing:
        problems.append(f"cell missing: {' '.join(missing)}")
    if added:
        problems.append(f"cell added: {' '.join(added)}")
    if changed:
        problems.append(f"cell changed: {' '.join(changed[:5])}")
    if kind == "liberty" and re.sub(r"\s+", " ", old_outside) != re.sub(r"\s+", " ", new_outside):
        problems.append("text outside the cells changed")
    if not old_cells:
        problems.append("no cells read")
    removed = len(set(old_cells) - set(new_cells))
    report(not problems, os.path.basename(copy),
           "; ".join(problems) if problems else f"{removed} banned cells removed, {len(new_cells)} cells unchanged")


def rules_tables(text):
    """Rows of the extraction rules: (layer number, table kind, header, fields) for each data row."""
    rows = []
    layer = kind = None
    header = ""
    in_table = False
    for line in text.splitlines():
        match = re.match(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if match:
            layer, kind, header = int(match.group(1)), match.group(2), line.strip()
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if in_table:
            rows.append((layer, kind, header, [float(field) for field in line.split()]))
        else:
            rows.append((None, None, None, line.strip()))
    return rows


def check_rules(installed, copy):
    old_rows = rules_tables(read(installed))
    new_rows = rules_tables(read(copy))
    if len(old_rows) != len(new_rows):
        report(False, os.path.basename(copy), f"{len(new_rows)} lines against {len(old_rows)} installed")
        return
    problems = []
    ratios = {}
    for old, new in zip(old_rows, new_rows):
        if old[0] is None or new[0] is None:
            if old != new:
                problems.append(f"line changed: {new[3]!r}")
            continue
        layer, kind, header, old_fields = old
        new_fields = new[3]
        if new[2] != header or len(new_fields) != len(old_fields):
            problems.append(f"table changed: {header}")
            continue
        for column, (a, b) in enumerate(zip(old_fields, new_fields)):
            capacitance = kind != "RESOVER" and column in (1, 2)
            ratio = SCALE if capacitance and RULES_LAYER[layer] in SCALED_LAYERS else 1.0
            if not ratio_ok(a, b, ratio):
                problems.append(f"{header} column {column}: {b} for {a}, ratio {b / a if a else float('inf'):.4f}, expected {ratio}")
            if capacitance and a:
                ratios.setdefault(RULES_LAYER[layer], set()).add(round(b / a, 4))
    summary = ", ".join(f"{layer} {'/'.join(f'{r:.3f}' for r in sorted(values))}" for layer, values in sorted(ratios.items()))
    report(not problems, os.path.basename(copy), "; ".join(problems[:3]) if problems else f"capacitance ratios {summary}")


def check_tech_lef(installed, copy):
    def values(text):
        layer = None
        found = {}
        rest = []
        for line in text.splitlines():
            match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;", line)
            if match and layer:
                found[(layer, match.group(1).split()[0])] = float(match.group(2))
            else:
                rest.append(line.strip())
        return found, rest
    old, old_rest = values(read(installed))
    new, new_rest = values(read(copy))
    problems = []
    if old_rest != new_rest:
        problems.append("lines other than capacitance changed")
    if set(old) != set(new):
        problems.append("capacitance entries differ")
    for key in sorted(set(old) & set(new)):
        ratio = SCALE if key[0] in SCALED_LAYERS else 1.0
        if not ratio_ok(old[key], new[key], ratio):
            problems.append(f"{key[0]} {key[1]} ratio {new[key] / old[key]:.4f}, expected {ratio}")
    scaled = [key for key in old if key[0] in SCALED_LAYERS]
    if len(scaled) != 2 * len(SCALED_LAYERS):
        problems.append(f"found {len(scaled)} capacitance entries of the scaled layers")
    report(not problems, os.path.basename(copy), "; ".join(problems) if problems else
           ", ".join(f"{layer} {new[(layer, 'CAPACITANCE')] / old[(layer, 'CAPACITANCE')]:.3f}" for layer in SCALED_LAYERS + ("met4",)))


def check_rc_script(installed, copy):
    def values(text):
        found = {}
        rest = []
        for line in text.splitlines():
            match = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$", line)
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            else:
                rest.append(line.strip())
        return found, rest
    old, old_rest = values(read(installed))
    new, new_rest = values(read(copy))
    problems = []
    if old_rest != new_rest or set(old) != set(new):
        problems.append("lines other than layer capacitance changed")
    for layer in sorted(set(old) & set(new)):
        ratio = SCALE if layer in SCALED_LAYERS else 1.0
        if not ratio_ok(old[layer][0], new[layer][0], ratio):
            problems.append(f"{layer} capacitance ratio {new[layer][0] / old[layer][0]:.4f}, expected {ratio}")
        if old[layer][1] != new[layer][1]:
            problems.append(f"{layer} resistance changed")
    if not set(SCALED_LAYERS) <= set(old):
        problems.append("scaled layers not found")
    report(not problems, os.path.basename(copy), "; ".join(problems) if problems else
           ", ".join(f"{layer} {new[layer][0] / old[layer][0]:.3f}" for layer in sorted(new)))


def main():
    parser = argparse.ArgumentParser(description="check the kit update's copies")
    parser.add_argument("--kit", required=True, help="folder of the copies")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc-script", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    args = parser.parse_args()

    def copy_of(folder, path):
        copy = os.path.join(args.kit, folder, os.path.basename(path))
        if not os.path.isfile(copy):
            report(False, os.path.basename(path), f"no copy at {copy}")
            return None
        return copy

    for path in args.liberty:
        copy = copy_of("lib", path)
        if copy:
            check_cells("liberty", path, copy, liberty_cells)
    copy = copy_of("lef", args.cell_lef)
    if copy:
        check_cells("lef", args.cell_lef, copy, lef_macros)
    copy = copy_of("lef", args.tech_lef)
    if copy:
        check_tech_lef(args.tech_lef, copy)
    copy = copy_of("platform", args.rc_script)
    if copy:
        check_rc_script(args.rc_script, copy)
    for path in args.rules:
        copy = copy_of("rcx", path)
        if copy:
            check_rules(path, copy)
    checked = len(args.liberty) + len(args.rules) + 3
    print(f"check_kit: {checked - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
