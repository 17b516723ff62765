"""Picture of the spare cells and the nets of a metal-only change"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MACRO_SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--nets", default="eco_metal_", help="prefix of the new nets")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="area to show, in um")
    args = parser.parse_args()

    # Read the die, the macros, the spares and the new nets' wires from the DEF
    print(f"picture_spares: reading {args.def_file}")
    die = None
    macros = []
    spares = {}
    wires = []
    used = set()
    section = None
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith(("COMPONENTS", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if master in MACRO_SIZES:
                    macros.append((x, y, MACRO_SIZES[master]))
                elif name.startswith("spare_"):
                    spares[name] = (x, y)
            elif section == "NETS":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                if net and net.startswith(args.nets):
                    used.update(re.findall(r"\( (spare_\S+) \w+ \)", line))
                    for segment in re.findall(r"(met\d) \( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) (\*|-?\d+)", line):
                        layer, x1, y1, x2, y2 = segment
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        wires.append((int(x1), int(y1), int(x2), int(y2)))
                if line.rstrip().endswith(";"):
                    net = None
    print(f"picture_spares: {len(spares)} spares, {len(used)} on new nets, {len(wires)} wire segments")

    # Draw them on layers of their own
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("cma")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    used_layer = layout.layer(4, 0)
    wire_layer = layout.layer(5, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    for x, y, (width, height) in macros:
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
    for name, (x, y) in spares.items():
        size = 12000 if name in used else 6000
        top.shapes(used_layer if name in used else spare_layer).insert(db.Box(x - size, y - size, x + size, y + size))
    for x1, y1, x2, y2 in wires:
        top.shapes(wire_layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 3000))

    # Render the picture
    view.cellview(index).cell = top
    view.clear_layers()
    for layer, color, pattern in ((outline, 0x000000, 1), (macro_layer, 0xb0b0b0, 0), (spare_layer, 0x2060ff, 0),
                                  (used_layer, 0xff2020, 0), (wire_layer, 0xff8000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        view.zoom_box(db.DBox(*args.window))
    else:
        view.zoom_fit()
    view.save_image(args.image, 1800, 900)
    print(f"picture_spares: wrote {args.image}")


if __name__ == "__main__":
    main()
