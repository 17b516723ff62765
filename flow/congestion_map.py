#!/usr/bin/env python3
"""Routing demand map from global-route guides."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

LAYERS = ("met1", "met2", "met3", "met4")


def read_pitches(tech_lef):
    text = open(tech_lef).read()
    pitches = {}
    for name in LAYERS:
        match = re.search(r"LAYER %s\b.*?PITCH ([\d.]+)" % name, text, re.S)
        if not match:
            sys.exit("congestion_map: no pitch for %s in %s" % (name, tech_lef))
        pitches[name] = float(match.group(1))
    return pitches


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    if not die:
        sys.exit("congestion_map: no die area in %s" % path)
    return units, int(die.group(1)), int(die.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--image", help="PNG of the highest layer usage in each gcell")
    parser.add_argument("--window", action="append", default=[], metavar="NAME:X1,Y1,X2,Y2",
                        help="a region in um whose usage is summarized")
    args = parser.parse_args()

    units, die_x, die_y = read_def(args.def_file)
    pitches = read_pitches(args.tech_lef)
    print("congestion_map: reading %s" % args.guides)

    # Count every guide that runs through more than one gcell once in each gcell it covers; the
    # guides of one gcell are the pins' access and vias, not wires through
    demand = {layer: defaultdict(int) for layer in LAYERS}
    gcell = None
    boxes = 0
    with open(args.guides) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in demand:
                continue
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            size = min(x2 - x1, y2 - y1)
            gcell = size if gcell is None else min(gcell, size)
            if max(x2 - x1, y2 - y1) <= size:
                continue
            boxes += 1
            cells = demand[fields[4]]
            step = gcell
            for x in range(x1, x2, step):
                for y in range(y1, y2, step):
                    cells[(x // step, y // step)] += 1
    if not boxes:
        sys.exit("congestion_map: no guides on met1 to met4 in %s" % args.guides)

    # Compare with the tracks that cross each gcell
    columns = -(-die_x // gcell)
    rows = -(-die_y // gcell)
    capacity = {layer: gcell / units / pitches[layer] for layer in LAYERS}
    usage = [[0.0] * columns for _ in range(rows)]
    for layer in LAYERS:
        for (column, row), count in demand[layer].items():
            if 0 <= column < columns and 0 <= row < rows:
                usage[row][column] = max(usage[row][column], count / capacity[layer])
    print("congestion_map: %d boxes, gcell %.2f um, %d x %d gcells" % (boxes, gcell / units, columns, rows))
    for layer in LAYERS:
        counts = [count / capacity[layer] for count in demand[layer].values()]
        full = sum(1 for value in counts if value >= 1.0)
        print("congestion_map: %s %.1f tracks a gcell, %d gcells at 100%% or more, %d at 80%% or more" %
              (layer, capacity[layer], full, sum(1 for value in counts if value >= 0.8)))

    # Summarize each window by the mean and the 95th percentile of the highest layer usage
    for window in args.window:
        name, box = window.split(":")
        x1, y1, x2, y2 = (float(value) * units / gcell for value in box.split(","))
        values = sorted(usage[row][column] for row in range(int(y1), int(y2)) for column in range(int(x1), int(x2))
                        if 0 <= row < rows and 0 <= column < columns)
        if not values:
            sys.exit("congestion_map: window %s is empty" % name)
        print("congestion_map: window %-12s mean %.2f, 95th percentile %.2f, highest %.2f, %d gcells at 100%% or more" %
              (name, sum(values) / len(values), values[int(0.95 * (len(values) - 1))], values[-1],
               sum(1 for value in values if value >= 1.0)))

    # Draw black for no demand, through yellow, to red at 100% and more
    if args.image:
        pixels = bytearray()
        for row in reversed(range(rows)):
            for column in range(columns):
                value = min(usage[row][column], 1.0)
                red = int(255 * min(1.0, 2 * value))
                green = int(255 * max(0.0, min(1.0, 2 * value) - max(0.0, 2 * value - 1.0)))
                pixels += bytes((red, green, 0))
        header = b"P6 %d %d 255\n" % (columns, rows)
        ppm = args.image + ".ppm"
        with open(ppm, "wb") as image:
            image.write(header + bytes(pixels))
        subprocess.run(["convert", ppm, "-scale", "300%", args.image], check=True)
        print("congestion_map: wrote %s" % args.image)


if __name__ == "__main__":
    main()
