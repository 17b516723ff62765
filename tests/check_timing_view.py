#!/usr/bin/env python3
"""Timing view check"""

import argparse
import os
import re
import subprocess
import sys

OUTPUTS = ("rdo_valid", "rdo_data[0]", "tag_ready", "reg_ack")
INPUTS = ("tag_valid", "tag_data[0]", "rdo_ready", "reg_req")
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
    args = parser.parse_args()
    with open(args.liberty_view) as handle:
        text = handle.read()
    templates = templates_of(text)

    # One query for each late output arc and each setup and hold constraint, at the first slews and load
    expected = {}
    queries = []
    missing = []
    for pin in OUTPUTS + INPUTS:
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
    print(f"check_timing_view: {len(queries)} arcs of {os.path.basename(args.liberty_view)} to compare")

    # Time the same arcs on the routed layout: constraints with the derates, delays without them
    measured = {}
    runs_ok = True
    for part, derates in (("constraints", "on"), ("delays", "off")):
        chosen = [line for line in queries if (line.split()[1] == "output") == (part == "delays")]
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
            match = re.match(r"^VALUE (\S+) (\S+)$", line)
            if match:
                measured[match.group(1)] = float(match.group(2))

    failures = 0 if runs_ok else 1
    if missing:
        print(f"FAIL pins: {', '.join(missing)} not in the view")
        failures += 1
    for key, (value, query) in expected.items():
        own = measured.get(key)
        if own is None:
            print(f"FAIL {key}: not timed")
            failures += 1
            continue
        limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(own))
        ok = abs(value - own) <= limit
        failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {key}: view {value:.4f} ns, layout {own:.4f} ns, "
              f"difference {value - own:+.4f} (at most {limit:.4f})")
    passed = len(expected) - sum(1 for key in expected if key not in measured) - \
        sum(1 for key, (value, _) in expected.items()
            if key in measured and abs(value - measured[key]) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(measured[key])))
    print(f"check_timing_view: {passed} passed, {failures} failed")
    sys.exit(1 if failures or not expected else 0)


if __name__ == "__main__":
    main()
