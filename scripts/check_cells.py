#!/usr/bin/env python3
"""Threshold flavours of the ccd layout."""

import argparse
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = {flavour: f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")}
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def read_areas():
    areas = {}
    for name in CELL_LEFS.values():
        path = os.path.join(PLATFORM, name)
        with open(path) as lef:
            text = lef.read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M):
            areas[macro] = float(width) * float(height)
    if not areas:
        raise CheckError("no cell sizes read from the platform's LEF")
    return areas


def read_masters(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))

    # Join each component's lines, then read its master
    masters = []
    for entry in re.split(r";\s*\n", match.group(2)):
        if not entry.strip():
            continue
        found = re.match(r"\s*- (\S+) (\S+)\b", entry)
        if not found:
            raise CheckError(f"unparsed line in COMPONENTS: {entry.strip()[:80]}")
        masters.append(found.group(2))
    if len(masters) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the placed or routed layout")
    parser.add_argument("--slvt", type=float, default=0.32, help="largest SLVT share of the cells")
    args = parser.parse_args()

    try:
        areas = read_areas()
        print(f"reading {args.layout}")
        masters = read_masters(args.layout)
        counts = Counter()
        area = Counter()
        skipped = Counter()
        for master in masters:
            if master in MACROS or PHYSICAL.match(master):
                skipped[master.split("_")[0]] += 1
                continue
            found = FLAVOUR.match(master)
            if not found:
                raise CheckError(f"cell {master} has no threshold flavour")
            if master not in areas:
                raise CheckError(f"cell {master} is not in the platform's LEF")
            counts[found.group(1)] += 1
            area[found.group(1)] += areas[master]
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 1

    cells = sum(counts.values())
    total_area = sum(area.values())
    if cells == 0:
        print("FAIL  input: no standard cells with a threshold flavour")
        return 1
    print(f"      {cells} cells counted, {sum(skipped.values())} left out "
          f"({', '.join(f'{count} {name}' for name, count in sorted(skipped.items()))})")
    for flavour in ("R", "L", "SL"):
        print(f"      {NAMES[flavour]:4s} {counts[flavour]:7d} cells ({100 * counts[flavour] / cells:5.1f}%), "
              f"{area[flavour]:9.1f} um2 ({100 * area[flavour] / total_area:5.1f}%)")

    share = counts["SL"] / cells
    passed = share <= args.slvt
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share: {100 * share:.1f}% of {cells} cells against at most {100 * args.slvt:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
