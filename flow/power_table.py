#!/usr/bin/env python3
"""Power tables of the levels"""

import argparse
import csv
import json
import os
import sys
import tomllib

GROUPS = ("clock", "sequential", "combinational", "macro")
KINDS = ("internal", "switching", "leakage")
FIGURES = tuple(f"{name}_power_mw" for name in GROUPS + KINDS) + ("power_mw",)
TOLERANCE_MW = 0.01


def macro_estimate(config):
    """The power that a level's configuration adds to each SRAM, from [power] macro_mw of the files
    it includes; every SRAM must have the same."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    found = dict(data.get("power", {}).get("macro_mw", {}))
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(name, "rb") as handle:
            found.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    values = set(found.values())
    if len(found) != 2 or len(values) != 1:
        raise SystemExit(f"power_table: error: {config}: expected one power.macro_mw for both SRAMs, found {found}")
    return values.pop()


def level_power(folder, level):
    """Sign-off's figures of one level and the kit Liberty's power of its macro instances."""
    # Sign-off's macro figure is the kit Liberty's power of each instance, which the per-instance
    # report holds, plus the estimate that the configuration adds to each; the difference is the second
    with open(os.path.join(folder, level, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    lost = [name for name in FIGURES + ("ir_drop_pct", "workload_ns") if name not in figures]
    if lost:
        raise SystemExit(f"power_table: error: {level}: the report has no {', '.join(lost)}")
    macros = {}
    with open(os.path.join(folder, level, "power", "instances.tsv")) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            if row["cell"].startswith("sky130_sram_"):
                macros[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    if len(macros) != 9:
        raise SystemExit(f"power_table: error: {level}: {len(macros)} macro instances in the report, 9 expected")
    kit = sum(power for _, power in macros.values())
    added = figures["macro_power_mw"] - kit
    cells = figures["power_mw"] - figures["macro_power_mw"]

    # The groups and the kinds each make up the total, the kinds with the added estimate
    by_group = sum(figures[f"{name}_power_mw"] for name in GROUPS)
    by_kind = sum(figures[f"{name}_power_mw"] for name in KINDS) + added
    for label, value in (("groups", by_group), ("kinds and the added estimate", by_kind)):
        if abs(value - figures["power_mw"]) > TOLERANCE_MW:
            raise SystemExit(f"power_table: error: {level}: the {label} give {value:.3f} mW, "
                             f"the total is {figures['power_mw']:.3f} mW")
    return {"figures": figures, "kit": kit, "added": added, "cells": cells, "verdict": report.get("verdict")}


def main():
    parser = argparse.ArgumentParser(description="power of each level by group from sign-off's reports")
    parser.add_argument("--signoff", required=True, help="sign-off folder with one folder per level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--configs", default="signoff", help="folder of the levels' sign-off configurations")
    parser.add_argument("--run", required=True, help="the run whose reports these are")
    parser.add_argument("--csv", action="store_true", help="print the record of the group figures instead of the tables")
    args = parser.parse_args()
    estimate = {level: macro_estimate(os.path.join(args.configs, f"{level}.toml")) for level in args.levels}
    levels = {level: level_power(args.signoff, level) for level in args.levels}

    for level, found in levels.items():
        expected = 9 * estimate[level]
        if abs(found["added"] - expected) > TOLERANCE_MW:
            raise SystemExit(f"power_table: error: {level}: {found['added']:.3f} mW added to the macros, "
                             f"{expected:.3f} mW expected from {estimate[level]} mW each")

    if args.csv:
        print(f"# Printed by flow/power_table.py --csv from the reports of run {args.run}")
        print("name,figure,value")
        for level, found in levels.items():
            for name in FIGURES[:-1]:
                print(f"{level},{name},{found['figures'][name]:.6g}")
        return

    width = max(len(level) for level in levels) + 4
    rule = "=" * width + ("  " + "=" * 8) * 8
    print(f".. Printed by flow/power_table.py from the reports of run {args.run}")
    print()
    print(rule)
    print(f"{'Level':<{width}}" + "".join(f"  {head:>8}" for head in
          ("Total", "Clock", "Seq.", "Comb.", "Macro", "Internal", "Switch.", "Leakage")))
    print(rule)
    for level, found in levels.items():
        values = [found["figures"][name] for name in
                  ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")]
        print(f"{'``' + level + '``':<{width}}" + "".join(f"  {value:>8.2f}" for value in values))
    print(rule)
    print()
    rule = "=" * width + ("  " + "=" * 11) * 6
    print(rule)
    print(f"{'Level':<{width}}" + "".join(f"  {head:>11}" for head in
          ("Std. cells", "Macro kit", "Macro add", "Each", "Total", "At estimate")))
    print(rule)
    for level, found in levels.items():
        at_estimate = found["cells"] + 9 * estimate[level]
        values = (found["cells"], found["kit"], found["added"], estimate[level], found["figures"]["power_mw"],
                  at_estimate)
        print(f"{'``' + level + '``':<{width}}" + "".join(f"  {value:>11.2f}" for value in values))
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
