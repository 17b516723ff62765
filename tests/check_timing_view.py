#!/usr/bin/env python3
"""Timing view check"""

import argparse
import os
import re
import subprocess
import sys

# The ports compared in each mode: outputs by their late clock-to-output arcs, inputs by their setup
# and hold constraints, and the ports that the mode holds by case analysis, which must have no arc
# in the view and no path in the layout's timing
PORTS = {
    "func": {"outputs": ("rdo_valid", "rdo_data[0]", "tag_ready", "reg_ack"),
             "inputs": ("tag_valid", "tag_data[0]", "rdo_ready", "reg_req"),
             "held": ()},
    "shift": {"outputs": tuple(f"scan_out[{chain}]" for chain in range(8)),
              "inputs": tuple(f"scan_in[{chain}]" for chain in range(8)) + ("rst_n",),
              "held": ("scan_en", "test_mode")},
}
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.005


def group_body(text, start):
    """Text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise SystemExit("check_timing_view: error: unclosed group in the Liberty view")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def templates_of(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.end())
        index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        found[match.group(1)] = (numbers(index_1.group(1)) if index_1 else [],
                                 numbers(index_2.group(1)) if index_2 else [])
    return found


def arcs_of(text, pin):
    """Timing groups of a pin: (related pin, timing type, early, {table: (template, first value)})."""
    match = re.search(r'pin\s*\(\s*"' + re.escape(pin) + r'"\s*\)', text)
    if not match:
        return None
    body = group_body(text, match.end())
    arcs = []
    for timing in re.finditer(r"timing\s*\(\s*\)", body):
        group = group_body(body, timing.end())
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
        tables = {}
        for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)", group):
            values = re.search(r"values\s*\((.*?)\)\s*;", group_body(group, table.end()), re.S)
            tables[table.group(1)] = (table.group(2), numbers(values.group(1))[0])
        arcs.append((related, kind, "sdf_cond" in group, tables))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="compare port arcs of a timing view with the routed layout")
    parser.add_argument("--liberty-view", required=True)
    parser.add_argument("--work", required=True, help="folder for the queries and the log")
    parser.add_argument("--command", required=True, help="timer command that runs tests/timing_view.tcl")
    parser.add_argument("--mode", choices=sorted(PORTS), default="func",
                        help="the mode of the view and of the constraints in the command")
    args = parser.parse_args()
    ports = PORTS[args.mode]
    with open(args.liberty_view) as handle:
        text = handle.read()
    templates = templates_of(text)

    # One query for each late output arc and each setup and hold constraint, at the first slews and load
    expected = {}
    queries = []
    missing = []
    for pin in ports["held"]:
        arcs = arcs_of(text, pin)
        if arcs is None:
            missing.append(pin)
            continue
        key = f"held:{pin}"
        expected[key] = (len(arcs), ("held", pin, "-", "-", 0.0, 0.0, 0.0))
        queries.append(" ".join([key, "held", "{" + pin + "}", "-", "-", "0", "0", "0"]))
    for pin in ports["outputs"] + ports["inputs"]:
        arcs = arcs_of(text, pin)
        # The view's load index counts the pin's own capacitance, the block's wire and pins inside
        own_load = re.search(r'pin\s*\(\s*"' + re.escape(pin) + r'"\s*\)\s*\{[^}]*?rise_capacitance\s*:\s*([\d.e-]+)', text)
        if not arcs:
            missing.append(pin)
            continue
        for related, kind, early, tables in arcs:
            for table, (template, value) in tables.items():
                index_1, index_2 = templates[template]
                edge = "rise" if table.endswith("rise") or table.startswith("rise") else "fall"
                if kind == "rising_edge" and not early:
                    inside = float(own_load.group(1)) if own_load else 0.0
                    query = ("output", pin, related, edge, index_1[0], 0.0, max(0.0, index_2[0] - inside))
                elif kind in ("setup_rising", "hold_rising"):
                    query = (kind.split("_")[0], pin, related, edge, index_1[0], index_2[0], 0.0)
                else:
                    continue
                key = f"{query[0]}:{pin}:{edge}"
                expected[key] = (value, query)
                queries.append(" ".join([key, query[0], "{" + pin + "}"] + [str(field) for field in query[2:]]))
    os.makedirs(args.work, exist_ok=True)
    print(f"check_timing_view: {len(queries)} arcs of {os.path.basename(args.liberty_view)} to compare in mode {args.mode}")

    # Time the same arcs on the routed layout: constraints with the derates, delays without them
    measured = {}
    no_path = set()
    runs_ok = True
    for part, derates in (("constraints", "on"), ("delays", "off")):
        chosen = [line for line in queries if (line.split()[1] == "output") == (part == "delays")]
        if not chosen:
            continue
        query_file = os.path.join(args.work, f"{part}.txt")
        with open(query_file, "w") as handle:
            handle.write("\n".join(chosen) + "\n")
        run = subprocess.run(f"QUERIES={query_file} DERATES={derates} {args.command}", shell=True,
                             capture_output=True, text=True)
        with open(os.path.join(args.work, f"{part}.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        if run.returncode != 0 or "timing_view: done" not in run.stdout:
            print(f"FAIL timer: {part} exited {run.returncode}, see {args.work}/{part}.log")
            runs_ok = False
        for line in run.stdout.splitlines():
            match = re.match(r"^(VALUE|PATHS) (\S+) (\S+)$", line)
            if match:
                measured[match.group(2)] = float(match.group(3))
            elif line.startswith("NOPATH "):
                no_path.add(line.split()[1])

    failures = 0 if runs_ok else 1
    if missing:
        print(f"FAIL pins: {', '.join(missing)} not in the view or without an arc in it")
        failures += 1
    passed = 0
    for key, (value, query) in expected.items():
        own = measured.get(key)
        if own is None:
            print(f"FAIL {key}: {'no path in the layout' if key in no_path else 'not timed'}")
            failures += 1
            continue
        if query[0] == "held":
            ok = value == 0 and own == 0
            print(f"{'PASS' if ok else 'FAIL'} {key}: {value:.0f} arcs in the view, {own:.0f} paths in the layout "
                  f"(the mode holds it: none expected)")
        else:
            limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(own))
            ok = abs(value - own) <= limit
            print(f"{'PASS' if ok else 'FAIL'} {key}: view {value:.4f} ns, layout {own:.4f} ns, "
                  f"difference {value - own:+.4f} (at most {limit:.4f})")
        passed += 1 if ok else 0
        failures += 0 if ok else 1
    print(f"check_timing_view: {passed} passed, {failures} failed")
    sys.exit(1 if failures or not expected else 0)


if __name__ == "__main__":
    main()
