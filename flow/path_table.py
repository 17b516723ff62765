"""Table of the worst slack of each path class"""

import argparse
import sys
from pathlib import Path


def read_table(path):
    """Rows of one class table: {class: slack text}"""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["class", "check", "slack"]:
        sys.exit(f"path_table: {path} has no class table header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3:
            sys.exit(f"path_table: unparsed line in {path}: {line!r}")
        name, _, slack = fields[:3]
        if slack != "-":
            float(slack)
        rows[name] = slack
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LABEL=FOLDER with setup.txt and hold.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = []
    classes = []
    for entry in args.levels:
        label, _, folder = entry.partition("=")
        for check, corner in (("setup", "ss"), ("hold", "ff")):
            rows = read_table(Path(folder) / f"{check}.txt")
            columns.append((f"{label} {check} {corner}", rows))
            for name in rows:
                if name not in classes:
                    classes.append(name)
    for title, rows in columns:
        missing = [name for name in classes if name not in rows]
        if missing:
            sys.exit(f"path_table: {title} lacks the classes {', '.join(missing)}")

    width = max(len(name) for name in classes + ["class"])
    widths = [max(len(title), 9) for title, _ in columns]
    rule = "  ".join(["=" * width] + ["=" * w for w in widths])
    lines = [rule, "  ".join([f"{'class':<{width}}"] + [f"{t:>{w}}" for (t, _), w in zip(columns, widths)]), rule]
    for name in classes:
        cells = []
        for (title, rows), w in zip(columns, widths):
            slack = rows[name]
            cells.append(f"{slack if slack == '-' else format(float(slack), '+.3f'):>{w}}")
        lines.append("  ".join([f"{name:<{width}}"] + cells))
    lines.append(rule)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
