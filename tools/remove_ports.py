#!/usr/bin/env python3
"""Remove output ports from a flat netlist, keeping their nets as wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Drop the names from the module header
    header = re.match(r"\s*module\s+\\?\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not in the ports of {args.netlist}")
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each declaration into a wire of the same width
    for port in args.ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {args.netlist}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"remove_ports: took {', '.join(args.ports)} off {args.output}")


if __name__ == "__main__":
    main()
