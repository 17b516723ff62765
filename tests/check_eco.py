#!/usr/bin/env python3
"""ECO layout check"""

import re
import sys
import tomllib

BANNED = re.compile(
    r"^sky130_fd_sc_hd__(dlygate4sd[123]_1|dlymetal6s[246]s_1|clkdlybuf4s(15|18|25|50)_[12]"
    r"|clkbuf_1|clkinv_1|lpflow_clkbufkapwr_1|lpflow_clkinvkapwr_1)$")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)")
MACRO = re.compile(r"^sky130_sram_")

failures = 0
passes = 0


def report(ok, item, text):
    global failures, passes
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    if ok:
        passes += 1
    else:
        failures += 1


def components(path):
    """Instances of a DEF: name -> (cell, status, x, y, orientation)."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL read: no COMPONENTS section in {path}")
    found = {}
    for entry in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          entry, re.S)
        if match:
            name, cell, status, x, y, orient = match.groups()
            found[name] = (cell, status, x, y, orient)
    if len(found) != int(section.group(1)):
        raise SystemExit(f"FAIL read: {path} declares {section.group(1)} components and {len(found)} were read")
    return found


def main():
    # Without a configuration (a new layout of the block, such as the 100 MHz grade) the count of
    # the changed-cell goal is not checked
    # With --banned alone (a layout in another outline, such as the compact level) only the kit
    # update's banned cells are counted, since its SRAMs stand elsewhere by design
    if len(sys.argv) == 3 and sys.argv[1] == "--banned":
        layout = components(sys.argv[2])
        banned = sorted(f"{name} ({cell[0]})" for name, cell in layout.items() if BANNED.match(cell[0]))
        report(not banned, "banned", f"{len(banned)} instances of banned cells"
               + (f": {', '.join(banned[:5])}" if banned else f" among {len(layout)}"))
        print(f"check_eco: {passes} passed, {failures} failed")
        sys.exit(1 if failures else 0)
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: check_eco.py FROZEN.def ECO.def [CONFIG.toml] or check_eco.py --banned LAYOUT.def")
    frozen = components(sys.argv[1])
    eco = components(sys.argv[2])
    config = None
    if len(sys.argv) == 4:
        with open(sys.argv[3], "rb") as handle:
            config = tomllib.load(handle)

    banned = sorted(f"{name} ({cell[0]})" for name, cell in eco.items() if BANNED.match(cell[0]))
    report(not banned, "banned", f"{len(banned)} instances of banned cells"
           + (f": {', '.join(banned[:5])}" if banned else f" among {len(eco)}"))

    frozen_macros = {name: cell for name, cell in frozen.items() if MACRO.match(cell[0])}
    eco_macros = {name: cell for name, cell in eco.items() if MACRO.match(cell[0])}
    changed = sorted(name for name in frozen_macros if eco_macros.get(name) != frozen_macros[name])
    added = sorted(set(eco_macros) - set(frozen_macros))
    if not frozen_macros:
        report(False, "macros", "no SRAM in the frozen layout")
    else:
        problems = [f"{name}: {frozen_macros[name]} became {eco_macros.get(name)}" for name in changed]
        problems += [f"{name} added" for name in added]
        report(not problems, "macros", "; ".join(problems) if problems else
               f"{len(frozen_macros)} SRAMs with the same cell, place, orientation and status")

    cells = sum(1 for cell in frozen.values() if not PHYSICAL.match(cell[0]) and not MACRO.match(cell[0]))
    goals = [] if config is None else [goal for goal in config.get("goal", []) if goal.get("figure") == "changed_cells_pct"]
    if config is None:
        print("INFO count: no configuration given, the changed-cell goal's divisor is not checked")
    elif len(goals) != 1:
        report(False, "count", f"expected one goal changed_cells_pct in {sys.argv[3]}, found {len(goals)}")
    else:
        match = re.search(r"/\s*(\d+)\s*$", goals[0].get("value", ""))
        stated = int(match.group(1)) if match else None
        report(stated == cells, "count", f"the goal divides by {stated}; the frozen layout has {cells} standard cells "
               "without filler, tap and decap cells")

    print(f"check_eco: {passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
