#!/usr/bin/env python3
# DRC markers of a top against the block's SRAMs
# Sign-off takes the block's SRAMs as their LEF pins in the block's own run but not at the top, so the router's wire
# ends at those pins read as markers of M4.W.3 there. This check stands in for that item.
import argparse
import re
import sys

SIZES = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--origin", nargs=2, type=float, required=True, help="the block's origin in the top, um")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("violations")
    args = parser.parse_args()

    # Read the SRAM boxes of the block, moved to the top
    try:
        text = open(args.block_def).read()
        lines = open(args.violations).read().splitlines()
    except OSError as error:
        print(f"FAIL  input: {error}")
        return 1
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        print(f"FAIL  input: no units in {args.block_def}")
        return 1
    scale = float(units.group(1))
    boxes = []
    for match in re.finditer(r"- (\S+) (fakeregfile_\w+) .*?\( (-?\d+) (-?\d+) \) (\w+)", text):
        width, height = SIZES[match.group(2)]
        x = int(match.group(3)) / scale + args.origin[0]
        y = int(match.group(4)) / scale + args.origin[1]
        boxes.append((match.group(1), x, y, x + width, y + height))
    if not boxes:
        print(f"FAIL  input: no SRAM in {args.block_def}")
        return 1
    print(f"SRAM boxes: {len(boxes)} from {args.block_def}, origin {args.origin[0]} {args.origin[1]}")

    # Place each marker of the rule
    inside = 0
    outside = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            print(f"FAIL  input: {args.violations}:{number}: {line!r}")
            return 1
        if fields[0] != args.rule:
            continue
        x, y = float(fields[1]), float(fields[2])
        if any(left - 0.1 <= x <= right + 0.1 and bottom - 0.1 <= y <= top + 0.1
               for _, left, bottom, right, top in boxes):
            inside += 1
        else:
            outside.append((x, y))
    for x, y in outside[:10]:
        print(f"FAIL  {args.rule} marker at ({x:.3f}, {y:.3f}) lies over no SRAM")
    print(f"{args.rule}: {inside} markers over the SRAMs, {len(outside)} elsewhere")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
