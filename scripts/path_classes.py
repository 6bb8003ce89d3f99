#!/usr/bin/env python3
"""Setup slack by unit and path class, from the endpoint list and paths that scripts/path_classes.tcl writes.

Usage: path_classes.py --dir REPORT_DIR [--title TEXT] [--worst N] > report.rst

Each endpoint's worst path is put in one unit (by the endpoint's instance) and in one path class (the first rule that
matches, in the order of CLASSES). The pin-by-pin paths give, for the worst paths of each class, the logic levels, the
cells, the cell and wire delay, and the SRAM share (an SRAM's clock-to-output at the start, or its setup at the end).
Fails on a missing or empty input and on an endpoint line that does not parse.
"""
import argparse
import json
import os
import re
import sys

BINS = [(-1e9, -50), (-50, -25), (-25, 0), (0, 25), (25, 50), (50, 100), (100, 1e9)]
BIN_NAMES = ["< -50", "-50..-25", "-25..0", "0..25", "25..50", "50..100", ">= 100"]

SRAM = re.compile(r"\.u_macro/")
LANE = re.compile(r"^u_dec\.g_group\[\d+\]\.u_group\.g_lane\[\d+\]\.u_lane\.")
WRITEBACK = re.compile(r"\.u_lane\.(app_out|app_read_sign_q)\[?")
MIN_UPDATE = re.compile(r"\.u_lane\.(min1_q|min2_q|reduced1_q|reduced2_q|pos_q|pos_zero_q|first_magnitude_q|"
                        r"sign_rest_q|new_addend_q|new_carry_q|writeback_\w+|sign_history_q)\[?")
ROTATOR = re.compile(r"^u_dec\.u_(read|write)_rotator\.")


def is_port(pin):
    return "/" not in pin


def unit_of(end):
    if is_port(end):
        return "ports"
    name = end.split("/")[0]
    if LANE.match(name):
        return "dec lanes"
    for pattern, unit in [(r"^u_dec\.g_group\[\d+\]\.", "dec groups"), (r"^u_dec\.u_(read|write)_rotator\.", "rotators"),
                          (r"^u_dec\.u_(load|store)_chain\.", "record chains"),
                          (r"^u_dec\.g_(plane|chk)\[\d+\]\.", "dec SRAMs"), (r"^u_dec\.u_seq\.", "sequencer"),
                          (r"^u_dec\.", "dec other"), (r"^u_fe[ab]\.", "link front ends"), (r"^u_align\.", "align"),
                          (r"^u_comb\.", "combiner"), (r"^u_out\.", "output"), (r"^u_regs_dec\.", "register port (dec)"),
                          (r"^u_regs\.", "register port (cfg)"), (r"^u_resets\.", "resets")]:
        if re.match(pattern, name):
            return unit
    return "other"


def class_of(start, end, start_clock, end_clock):
    if is_port(start) or is_port(end):
        return "port paths"
    if {start_clock, end_clock} == {"dec_clk", "pkt_clk"}:
        return "2:1 crossing"
    if SRAM.search(start):
        return "SRAM read"
    if SRAM.search(end):
        return "SRAM write"
    if ROTATOR.match(start) or ROTATOR.match(end):
        return "rotators"
    if end.startswith("u_align.") and start.startswith("u_align."):
        return "align frame comparison"
    if WRITEBACK.search(end):
        return "lane write-back adder"
    if MIN_UPDATE.search(end):
        return "lane min update"
    if LANE.match(end):
        return "lane Q stage"
    if end.startswith("u_comb."):
        return "combiner sums"
    if start_clock != end_clock and start_clock and end_clock:
        return "other crossings"
    return "other"


CLASSES = ["align frame comparison", "lane write-back adder", "lane min update", "lane Q stage", "combiner sums",
           "rotators", "SRAM read", "SRAM write", "2:1 crossing", "port paths", "other crossings", "other"]


def bin_of(slack):
    for index, (low, high) in enumerate(BINS):
        if low <= slack < high:
            return index
    raise ValueError(slack)


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def path_figures(check):
    """Levels, cells, cell delay, wire delay and SRAM share of one path, in ps."""
    points = check["source_path"]
    clock_path = check.get("source_clock_path") or []
    launch = clock_path[-1]["arrival"] if clock_path else points[0]["arrival"]
    cell_delay = wire_delay = sram = 0.0
    start_delay = (points[0]["arrival"] - launch) * 1e12 if clock_path else 0.0
    if SRAM.search(points[0]["pin"]):
        sram += start_delay
    cells = set()
    levels = 0
    for previous, point in zip(points, points[1:]):
        step = (point["arrival"] - previous["arrival"]) * 1e12
        if point["instance"] and point["instance"] == previous["instance"]:
            cell_delay += step
            cells.add(point["instance"])
            levels += 1
        else:
            wire_delay += step
    margin = check.get("margin", 0.0) * 1e12
    if SRAM.search(check["endpoint"]):
        sram += margin
    return {"levels": levels, "cells": len(cells), "cell": cell_delay, "wire": wire_delay, "start": start_delay,
            "sram": sram, "setup": margin, "arrival": (check["data_arrival_time"] - launch) * 1e12}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--title", default="Setup slack by unit and path class")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()
    endpoints = os.path.join(args.dir, "endpoints.tsv")
    paths = os.path.join(args.dir, "paths.json")
    for name in (endpoints, paths):
        if not os.path.isfile(name) or os.path.getsize(name) == 0:
            sys.exit(f"FAIL  input: {name} is missing or empty")
    ends = []
    with open(endpoints) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "start", "end", "start_clock", "end_clock"]:
            sys.exit(f"FAIL  input: {endpoints} has the header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL  input: {endpoints} line {number} does not parse: {line!r}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"FAIL  input: {endpoints} line {number} has no slack: {line!r}")
            ends.append((slack, *fields[1:]))
    if not ends:
        sys.exit(f"FAIL  input: {endpoints} lists no endpoint")
    checks = json.load(open(paths)).get("checks")
    if checks is None:
        sys.exit(f"FAIL  input: {paths} has no checks")

    by_unit, by_class = {}, {}
    for slack, start, end, start_clock, end_clock in ends:
        for key, table_ in ((unit_of(end), by_unit), (class_of(start, end, start_clock, end_clock), by_class)):
            row = table_.setdefault(key, [0] * len(BINS) + [None])
            row[bin_of(slack)] += 1
            row[-1] = slack if row[-1] is None else min(row[-1], slack)

    print(args.title)
    print("=" * len(args.title))
    print()
    worst = min(end[0] for end in ends)
    failing = sum(1 for end in ends if end[0] < 0)
    print(f"{len(ends)} endpoints, worst slack {worst:+.1f} ps, {failing} below zero.")
    print()
    for name, rows, order in (("unit", by_unit, sorted(by_unit, key=lambda key: by_unit[key][-1])),
                              ("path class", by_class, [key for key in CLASSES if key in by_class])):
        print(f"Endpoints by {name} and setup slack (ps)")
        print("-" * len(f"Endpoints by {name} and setup slack (ps)"))
        print()
        print(table([[key] + rows[key][:-1] + [f"{rows[key][-1]:+.1f}"] for key in order],
                    [name] + BIN_NAMES + ["worst"]))
        print()

    classified = {}
    for check in checks:
        if check.get("path_type") != "max" or not check.get("source_path"):
            continue
        start, end = check["startpoint"], check["endpoint"]
        key = class_of(start, end, check.get("source_clock", ""), check.get("target_clock", ""))
        classified.setdefault(key, []).append((check["slack"] * 1e12, start, end, path_figures(check)))
    title = f"Worst paths of each class (paths under the detail bound, {len(checks)} of them)"
    print(title)
    print("-" * len(title))
    print()
    rows = []
    for key in CLASSES:
        for slack, start, end, figures in sorted(classified.get(key, []))[:args.worst]:
            rows.append([key, f"{slack:+.1f}", figures["levels"], figures["cells"], f"{figures['start']:.1f}",
                         f"{figures['cell']:.1f}", f"{figures['wire']:.1f}", f"{figures['sram']:.1f}",
                         f"{figures['setup']:.1f}", start.split("/")[0], end])
    if rows:
        print(table(rows, ["class", "slack", "levels", "cells", "clk-to-q", "cells ps", "wires ps", "SRAM ps",
                           "setup", "start", "end"]))
    else:
        print("No path lies under the detail bound.")
    print()


if __name__ == "__main__":
    main()
