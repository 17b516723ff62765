#!/usr/bin/env python3
"""Power group check"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import power_table  # noqa: E402

SHARE = 0.02
# A figure near zero is held to this much, as 2% of it would be below the report's rounding
FLOOR_MW = 0.005


def main():
    parser = argparse.ArgumentParser(description="hold the power groups of each level against their record")
    parser.add_argument("--signoff", required=True, help="sign-off folder with one folder per level")
    parser.add_argument("--record", required=True, help="runs/power_groups.csv or a copy")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--configs", default="signoff", help="folder of the levels' sign-off configurations")
    args = parser.parse_args()
    estimate = {level: power_table.macro_estimate(os.path.join(args.configs, f"{level}.toml"))
                for level in args.levels}

    # Read the record, past its title line
    recorded = {}
    with open(args.record) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            recorded[(row["name"], row["figure"])] = float(row["value"])

    passed = failed = 0
    for level in args.levels:
        try:
            found = power_table.level_power(args.signoff, level)
        except SystemExit as error:
            print(f"FAIL {level}: {error}")
            failed += 1
            continue
        expected = 9 * estimate[level]
        ok = abs(found["added"] - expected) <= power_table.TOLERANCE_MW
        print(f"{'PASS' if ok else 'FAIL'} {level}:macro_added: {found['added']:.3f} mW added to the nine macros "
              f"on {found['kit']:.3f} mW of the kit's Liberty, {expected:.3f} mW expected")
        passed, failed = passed + ok, failed + (not ok)
        for name in power_table.FIGURES[:-1]:
            value = found["figures"][name]
            if (level, name) not in recorded:
                print(f"FAIL {level}:{name}: {value:.4g} mW measured, not in {args.record}")
                failed += 1
                continue
            record = recorded[(level, name)]
            bound = max(SHARE * abs(record), FLOOR_MW)
            ok = abs(value - record) <= bound
            print(f"{'PASS' if ok else 'FAIL'} {level}:{name}: {value:.4g} mW, recorded as {record:.4g} "
                  f"(within {bound:.3g})")
            passed, failed = passed + ok, failed + (not ok)
    print(f"check_power_record: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
