#!/usr/bin/env python3
"""Hand-off view check of ccd"""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ["dec_clk", "pkt_clk", "rxa_clk", "rxb_clk", "cfg_clk"]
CORNERS = ["ss", "tt", "ff"]
MODELS = [f"ccd_{corner}" for corner in CORNERS] + [f"ccd_shift_{corner}" for corner in CORNERS]


def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"^module ccd\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module ccd")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in [part.strip() for part in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module ccd has no ports")
    return ports


def lef_pins(path):
    text = path.read_text()
    if not re.search(r"^MACRO ccd\b", text, re.M):
        raise ValueError(f"{path}: no MACRO ccd")
    pins = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction or not use:
            raise ValueError(f"{path}: pin {name} has no DIRECTION or USE")
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
        else:
            pins[name] = direction.group(1).lower()
    return pins, supplies


def liberty_pins(path):
    text = path.read_text()
    if not re.search(r'^\s*cell\s*\(\s*"?ccd"?\s*\)', text, re.M):
        raise ValueError(f"{path}: no cell ccd")
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        pins[name] = direction
    related = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', text))
    return pins, related


def compare(label, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    faults = []
    if missing:
        faults.append(f"{len(missing)} missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} extra, such as {extra[0]}")
    if turned:
        faults.append(f"{len(turned)} with another direction, such as {turned[0]}")
    passed = not faults
    detail = "; ".join(faults) if faults else f"{len(found)} pins, names and directions as the netlist's"
    print(f"{'PASS' if passed else 'FAIL'}  {label}: {detail}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the hand-off views")
    args = parser.parse_args()

    files = ["ccd.v", "ccd.lef", "ccd.gds", "ccd.def", "ccd.spef", "ccd_func.sdc", "ccd_shift.sdc"]
    files += [f"{model}.lib" for model in MODELS]
    files += [f"ccd_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
    missing = [name for name in files if not (args.dir / name).is_file() or (args.dir / name).stat().st_size == 0]
    if missing:
        print(f"FAIL  input: {', '.join(missing)} missing or empty in {args.dir}")
        return 1
    print(f"reading {len(files)} views in {args.dir}")

    results = []
    try:
        ports = netlist_ports(args.dir / "ccd.v")
        print(f"netlist: {len(ports)} port bits")
        pins, supplies = lef_pins(args.dir / "ccd.lef")
        results.append(compare("abstract pins", ports, pins))
        has_supplies = supplies == {"VDD": "POWER", "VSS": "GROUND"}
        print(f"{'PASS' if has_supplies else 'FAIL'}  abstract supplies: {', '.join(sorted(supplies)) or 'none'}")
        results.append(has_supplies)
        for model in MODELS:
            lib_pins, related = liberty_pins(args.dir / f"{model}.lib")
            results.append(compare(f"timing model {model} pins", ports, lib_pins))
            unrelated = [clock for clock in CLOCKS if clock not in related]
            print(f"{'FAIL' if unrelated else 'PASS'}  timing model {model} clocks: "
                  f"{'no arc from ' + ', '.join(unrelated) if unrelated else 'arcs from all five'}")
            results.append(not unrelated)
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 1

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
