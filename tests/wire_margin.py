#!/usr/bin/env python3
"""Wire margin report"""

import argparse
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"wire_margin: error: {path}:{number}: expected 5 fields")
            rows[fields[4]] = (float(fields[0]), float(fields[3]))
    if not rows:
        raise SystemExit(f"wire_margin: error: no paths in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="setup margin of wire-dominated paths")
    parser.add_argument("kit")
    parser.add_argument("updated")
    parser.add_argument("--period", type=float, default=12.5)
    parser.add_argument("--scale", type=float, default=1.15)
    parser.add_argument("--margin", type=float, default=0.10)
    args = parser.parse_args()
    kit = load(args.kit)
    updated = load(args.updated)
    common = [name for name in kit if name in updated and kit[name][1] > 0.5]
    print(f"paths: {len(kit)} with the installed kit, {len(updated)} with the update, "
          f"{len(common)} in both with a data path over 0.5 ns")
    rows = []
    for name in common:
        slack0, delay0 = kit[name]
        slack1, delay1 = updated[name]
        share = (delay1 - delay0) / ((args.scale - 1.0) * delay0)
        rows.append((share, slack0, slack1, delay0, delay1, name))
    print(f"{'wire share':<12} {'paths':>6} {'worst slack, update':>20} {'% of period':>12} {'before':>8}  endpoint")
    for low, high in ((float("-inf"), 0.1), (0.1, 0.2), (0.2, 0.3), (0.3, 0.5), (0.5, float("inf"))):
        chosen = [row for row in rows if low <= row[0] < high]
        label = f"{'' if low == float('-inf') else low:>4} to {'' if high == float('inf') else high:<4}"
        if not chosen:
            print(f"{label:<12} {0:>6}")
            continue
        worst = min(chosen, key=lambda row: row[2])
        print(f"{label:<12} {len(chosen):>6} {worst[2]:>20.3f} {100 * worst[2] / args.period:>11.1f}% {worst[1]:>8.3f}  {worst[5]}")
    limit = args.margin * args.period
    dominated = [row for row in rows if row[0] >= 0.5]
    failing = [row for row in dominated if row[2] < limit]
    if not dominated:
        print("FAIL wire_margin: no path of wire share 0.5 or more to judge")
        sys.exit(1)
    if failing:
        worst = min(failing, key=lambda row: row[2])
        print(f"FAIL wire_margin: {len(failing)} of {len(dominated)} wire-dominated paths under {limit:.3f} ns; "
              f"worst {worst[2]:.3f} ns at {worst[5]}")
        sys.exit(1)
    worst = min(dominated, key=lambda row: row[2])
    print(f"PASS wire_margin: {len(dominated)} wire-dominated paths, worst slack {worst[2]:.3f} ns "
          f"({100 * worst[2] / args.period:.1f}% of the period) at {worst[5]}")


if __name__ == "__main__":
    main()
