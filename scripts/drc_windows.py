#!/usr/bin/env python3
"""DRC window coverage over several sign-off runs"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb


def window_places(folder, columns, rows, width, height):
    places = set()
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    step_x = width / columns
    step_y = height / rows
    for path in paths:
        # A window holds whole shapes that touch it, so it is the grid cell that every layer's extent touches,
        # and of those the one that they cover most
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        extents = []
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if not extent.empty() and not (extent.width() >= width * 0.99 and extent.height() >= height * 0.99):
                extents.append(extent)
        if not extents:
            raise ValueError(f"{path}: no layer to place the window by")
        best = None
        for column in range(columns):
            for row in range(rows):
                cell = kdb.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
                touched = cell.enlarged(2.0, 2.0)
                if not all(touched.overlaps(extent) for extent in extents):
                    continue
                score = sum((cell & extent).area() for extent in extents if (cell & extent).area() > 0)
                if best is None or score > best[0]:
                    best = (score, column, row)
        if best is None:
            raise ValueError(f"{path}: no window of the grid is touched by every layer")
        places.add(best[1:])
    return len(paths), places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--goal", type=float, default=0.75)
    parser.add_argument("runs", nargs="+", help="seed=folder of a sign-off run")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.size)
    rows = math.ceil(args.die[1] / args.size)
    total = columns * rows
    covered = set()
    failed = False
    print(f"{'seed':>6} {'windows':>8} {'new':>5} {'covered':>8} {'share':>7} {'markers':>8} {'stock':>8}  verdict")

    # Read each run's windows and markers
    for item in args.runs:
        seed, folder = item.split("=", 1)
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            print(f"FAIL  input: {report_path} is missing")
            return 1
        with open(report_path) as handle:
            drc = json.load(handle)["checks"].get("drc")
        if not drc or "drc_violations" not in drc.get("figures", {}):
            print(f"FAIL  input: {report_path} has no drc figures")
            return 1
        count, places = window_places(folder, columns, rows, *args.die)
        note = next((text for text in drc.get("notes", []) if "windows" in text), "")
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if not match or int(match.group(1)) != count or int(match.group(2)) != total or len(places) != count:
            print(f"FAIL  input: {folder} holds {count} windows at {len(places)} places, and its report says '{note}'")
            return 1
        new = len(places - covered)
        covered |= places
        markers = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"].get("drc_stock_markers", {}).get("value", 0)
        failed |= drc["status"] != "pass"
        print(f"{seed:>6} {count:>8} {new:>5} {len(covered):>8} {len(covered) / total:>7.1%} {markers:>8} {stock:>8}  {drc['status']}")

    share = len(covered) / total
    verdict = "PASS" if share >= args.goal and not failed else "FAIL"
    print(f"{verdict}  drc windows: {len(covered)} of {total} checked at least once ({share:.1%}, goal {args.goal:.0%})"
          f"{', a run failed' if failed else ''}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
