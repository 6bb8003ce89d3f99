#!/usr/bin/env python3
# Picture of the ECO layout with its added cells marked
# Revision 1.1's added cells carry the prefix eco_, and its counters' registers are drawn too. With --base, the added
# cells are those that the base layout's DEF lacks (revision 1.2's ECO on a revision 1.1 layout).

import argparse
import glob
import os
import re
import sys

SCALE = 5.0
FILL = ("FILLER", "TAPCELL", "DECAP")
COUNTERS = re.compile(r"^u_(regs_dec\.(released|single|duplicate|gap|decode_fail)_q|fe[ab]\.(frames|short|long|overflow)_count_q)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    cells = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--base", help="DEF of the layout that the ECO started from")
    args = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        glob.glob(os.path.join(platform, "fakeregfile_*.lef"))
    sizes = read_sizes(lefs)
    die, cells = read_def(args.def_file)
    base = None
    if args.base:
        # fill is removed and placed again around the changes, so it is left out of the comparison
        base = {name for name, master, _, _ in read_def(args.base)[1] if not master.startswith(FILL)}
        gone = base - {name for name, master, _, _ in cells if not master.startswith(FILL)}
        if gone:
            sys.exit(f"FAIL  {len(gone)} cells of the base are missing from the ECO layout, such as {sorted(gone)[0]}")
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE

    # Draw the other cells faintly, then the counters' registers (blue) and the added cells (red) on top
    layers = {"cell": [], "macro": [], "register": [], "added": []}
    missing = set()
    for name, master, x, y in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        added = name not in base if base is not None else name.startswith("eco_")
        kind = "macro" if master.startswith("fakeregfile") else "added" if added else \
            "register" if base is None and COUNTERS.match(name) else "cell"
        layers[kind].append((x, y, w, h))
    if missing:
        sys.exit(f"FAIL  input: no size for {', '.join(sorted(missing))}")
    style = {"cell": 'fill="#d8d8d8"', "macro": 'fill="#cfe8b0" stroke="#507030" stroke-width="1"',
             "register": 'fill="#2060d0"', "added": 'fill="#e02020"'}
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white"/>',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>']
    for kind in ("cell", "macro", "register", "added"):
        grow = 1.5 if kind == "added" else 0.0
        for x, y, w, h in layers[kind]:
            left = (x - die[0]) * SCALE - grow
            top = height - (y - die[1] + h) * SCALE - grow
            lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * SCALE + 2 * grow:.1f}" '
                         f'height="{h * SCALE + 2 * grow:.1f}" {style[kind]}/>')
    lines.append("</svg>")
    open(args.svg, "w").write("\n".join(lines) + "\n")
    print(f"picture: {args.svg}, {len(layers['added'])} added cells, {len(layers['register'])} counter registers")
    if base is not None:
        if not layers["added"]:
            print("FAIL  the ECO layout has no cell that its base lacks")
            return 1
        return 0
    if len(layers["register"]) != 208:
        print(f"FAIL  found {len(layers['register'])} counter registers, not 208")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
