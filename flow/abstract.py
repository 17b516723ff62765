#!/usr/bin/env python3
"""Abstract obstructions on met5"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: abstract.py ABSTRACT.lef ROUTED.def OUT.lef")
    lef_path, def_path, out_path = sys.argv[1:]
    with open(lef_path) as handle:
        lef = handle.read()
    with open(def_path) as handle:
        design = handle.read()

    # Collect the met5 straps of the supply nets
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design).group(1))
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", design, re.S | re.M)
    if not special:
        raise SystemExit("abstract: error: no SPECIALNETS in the DEF")
    straps = []
    for width, x1, y1, x2, y2 in re.findall(
            r"met5\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
            special.group(1)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) // 2
        if y1 == y2:
            box = (min(int(x1), int(x2)), int(y1) - half, max(int(x1), int(x2)), int(y1) + half)
        else:
            box = (int(x1) - half, min(int(y1), int(y2)), int(x1) + half, max(int(y1), int(y2)))
        straps.append(box)
    if not straps:
        raise SystemExit("abstract: error: no met5 straps in the DEF")

    # Replace the whole-layer obstruction of met5 with the straps
    rects = "".join(f"     RECT  {x1 / dbu:g} {y1 / dbu:g} {x2 / dbu:g} {y2 / dbu:g} ;\n" for x1, y1, x2, y2 in sorted(straps))
    pattern = re.compile(r"(    LAYER met5 ;\n)(     RECT [^\n]*\n)+")
    obstruction = lef[lef.index("  OBS"):]
    if len(pattern.findall(obstruction)) != 1:
        raise SystemExit("abstract: error: expected one met5 obstruction in the abstract")
    lef = lef[:lef.index("  OBS")] + pattern.sub(lambda match: match.group(1) + rects, obstruction)
    with open(out_path, "w") as handle:
        handle.write(lef)
    print(f"abstract: wrote {out_path} with {len(straps)} met5 straps as obstructions")


if __name__ == "__main__":
    main()
