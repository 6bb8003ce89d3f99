#!/usr/bin/env python3
"""Floorplan and scan check of the placed ccd layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = ["lef/fakeregfile_128x64.lef", "lef/fakeregfile_64x64.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("dec_clk", "pkt_clk", "rxa_clk", "rxb_clk", "cfg_clk")
CHAIN_CLOCKS = ["dec_clk"] * 12 + ["pkt_clk", "rxa_clk", "rxb_clk", "cfg_clk"]
PIN_SIDES = [
    (r"rxa_", "west", "north"),
    (r"rxb_", "west", "south"),
    (r"(m_axis_|pkt_clk$|pkt_rst_n$|dec_clk$|dec_rst_n$)", "east", None),
    (r"(cfg_|scan_)", "south", None),
]


class CheckError(Exception):
    pass


def read_sizes():
    sizes = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = os.path.join(PLATFORM, name)
        with open(path) as lef:
            text = lef.read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M):
            sizes[macro] = (float(width), float(height))
    if not sizes:
        raise CheckError("no cell sizes read from the platform's LEF")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {name} section")
    return match.group(1)


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + 270) / scale))
    layout["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name.replace("\\", "")] = {
            "net": net.replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }
    layout["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
        nets[name.replace("\\", "")] = {"terms": terms, "layers": layers}
    layout["nets"] = nets

    special_layers = set()
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", match.group(1)))
    layout["special_layers"] = special_layers
    return layout


def box(layout, sizes, name):
    component = layout["components"][name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(checker, layout, ratio):
    x0, y0, x1, y1 = layout["die"]
    measured = (x1 - x0) / (y1 - y0)
    checker.report("outline", abs(measured / ratio - 1) <= 0.01,
                   f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {measured:.4f}:1 against {ratio}:1 within 1%")


def check_utilization(checker, floorplan, sizes, target):
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for component in floorplan["components"].values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = sizes[component["master"]]
        cells += width * height
    measured = cells / core_area
    checker.report("starting utilization", abs(measured - target) <= 0.02,
                   f"{100 * measured:.1f}% of {core_area:.0f} um2 (cells after scan and macros) against {100 * target:.0f}% within 2 points")


def check_macros(checker, layout, sizes, halo, channel):
    macros = [name for name, component in layout["components"].items() if sizes.get(component["master"], (0, 0))[0] > 5]
    macros = [name for name in macros if layout["components"][name]["master"].startswith("fakeregfile")]
    checker.report("macro count", len(macros) == 20, f"{len(macros)} SRAMs, 20 expected")
    wrong = [name for name in macros if layout["components"][name]["orient"] not in ("N", "FN")]
    checker.report("macro orientation", not wrong, "all R0 or MY" if not wrong else f"not R0 or MY: {', '.join(wrong)}")
    unplaced = [name for name in macros if not layout["components"][name]["placed"]]
    checker.report("macros placed", not unplaced, "all placed" if not unplaced else ", ".join(unplaced))
    if unplaced:
        return

    boxes = {name: box(layout, sizes, name) for name in macros}
    cells = []
    for name, component in layout["components"].items():
        if name in boxes or not component["placed"]:
            continue
        width, height = sizes[component["master"]]
        cells.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))

    # Keep-out around each macro
    intruders = []
    for macro, (mx0, my0, mx1, my1) in boxes.items():
        for name, cx0, cy0, cx1, cy1 in cells:
            if cx0 < mx1 + halo - 0.001 and cx1 > mx0 - halo + 0.001 and cy0 < my1 + halo - 0.001 and cy1 > my0 - halo + 0.001:
                intruders.append(f"{name} at {macro}")
    checker.report("macro keep-out", not intruders,
                   f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")

    # Channels beside macros that hold cells
    x0, y0, x1, y1 = layout["die"]
    edges = sorted({b[0] for b in boxes.values()} | {b[2] for b in boxes.values()})
    narrow = []
    gaps = 0
    for macro, (mx0, my0, mx1, my1) in boxes.items():
        east = [(b[0], name) for name, b in boxes.items() if b[0] >= mx1 - 0.001 and b[1] < my1 and b[3] > my0]
        limit = min([position for position, _ in east], default=x1)
        gap = limit - mx1
        if gap <= 0.06:
            continue
        gaps += 1
        occupied = [name for name, cx0, cy0, cx1, cy1 in cells
                    if cx0 >= mx1 - 0.001 and cx1 <= limit + 0.001 and cy0 < my1 and cy1 > my0]
        if occupied and gap < channel:
            narrow.append(f"{gap:.2f} um east of {macro} with {len(occupied)} cells")
    checker.report("channel width", not narrow,
                   f"{gaps} gaps east of macros, each with cells at least {channel} um wide" if not narrow else "; ".join(narrow))


def check_pins(checker, layout):
    x0, y0, x1, y1 = layout["die"]
    middle = (y0 + y1) / 2
    misplaced = []
    counted = 0
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for pattern, side, half in PIN_SIDES:
            if not re.match(pattern, name):
                continue
            counted += 1
            if pin["x"] is None:
                misplaced.append(f"{name} unplaced")
                break
            actual = {abs(pin["x"] - x0) < 0.5: "west", abs(pin["x"] - x1) < 0.5: "east",
                      abs(pin["y"] - y0) < 0.5: "south", abs(pin["y"] - y1) < 0.5: "north"}.get(True)
            if actual != side:
                misplaced.append(f"{name} on {actual}, not {side}")
            elif half == "north" and pin["y"] < middle:
                misplaced.append(f"{name} in the south half")
            elif half == "south" and pin["y"] > middle:
                misplaced.append(f"{name} in the north half")
            break
    checker.report("pin sides", not misplaced and counted == 253,
                   f"{counted} signal pins on their edges" if not misplaced else f"{len(misplaced)} misplaced, such as {misplaced[0]}")


def check_layers(checker, layout, top):
    limit = LAYERS.index(top)
    used = set(layout["special_layers"])
    used |= {pin["layer"] for pin in layout["pins"].values() if pin["layer"]}
    for net in layout["nets"].values():
        used |= net["layers"]
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > limit)
    checker.report("routing layers", not above,
                   f"pins, grid and wires on {', '.join(sorted(used & set(LAYERS)))}, none above {top}" if not above
                   else f"above {top}: {', '.join(above)}")


def check_settings(checker, flow, top):
    limit = LAYERS.index(top)
    used = set()
    for name in ("wires.tcl", "pdn.tcl", "floorplan.tcl"):
        path = os.path.join(flow, name)
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        for low, high in re.findall(r"set_routing_layers\b.*?-signal (M\d)-(M\d)", text):
            used.update({low, high})
        for low, high in re.findall(r"-clock (M\d)-(M\d)", text):
            used.update({low, high})
        used.update(re.findall(r"-(?:layer|pins|hor_layers|ver_layers) \{?(M\d)", text))
    if not used:
        raise CheckError(f"no layer settings found in {flow}")
    above = sorted(layer for layer in used if LAYERS.index(layer) > limit)
    checker.report("flow layer settings", not above,
                   f"routing, grid and pin layers of the flow scripts are {', '.join(sorted(used))}" if not above
                   else f"above {top}: {', '.join(above)}")


def check_scan(checker, layout):
    components = layout["components"]
    pin_net = {}
    for net_name, net in layout["nets"].items():
        for inst, pin in net["terms"]:
            pin_net[(inst, pin)] = net_name

    def driver(net_name):
        for inst, pin in layout["nets"][net_name]["terms"]:
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    return ("PIN", pin)
                continue
            if pin in OUTPUT_PINS:
                return (inst, pin)
        return None

    def clock_of(inst):
        net_name = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net_name is None:
                return None
            found = driver(net_name)
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            master = components[found[0]]["master"]
            next_pin = "CLK" if master.startswith("ICG") else "A"
            net_name = pin_net.get((found[0], next_pin))
        return None

    def after_buffers(net_name, seen):
        """Scan inputs reached from a net, through buffers and inverters."""
        reached = []
        for inst, pin in layout["nets"][net_name]["terms"]:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SI":
                reached.append(inst)
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and inst not in seen:
                seen.add(inst)
                out = pin_net.get((inst, "Y"))
                if out:
                    reached.extend(after_buffers(out, seen))
        return reached

    def to_port(net_name, port, seen):
        for inst, pin in layout["nets"][net_name]["terms"]:
            if inst == "PIN" and pin == port:
                return True
            if inst != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV)", components[inst]["master"]) and inst not in seen:
                seen.add(inst)
                out = pin_net.get((inst, "Y"))
                if out and to_port(out, port, seen):
                    return True
        return False

    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    on_chain = set()
    problems = []
    chains = 0
    for number in range(16):
        port = f"scan_in[{number}]"
        if port not in layout["pins"]:
            problems.append(f"{port} missing")
            continue
        heads = after_buffers(layout["pins"][port]["net"], set())
        if len(heads) != 1:
            problems.append(f"{port} reaches {len(heads)} scan inputs")
            continue
        members = [heads[0]]
        while True:
            out = pin_net.get((members[-1], "QN"))
            if out is None:
                break
            following = [inst for inst in after_buffers(out, set()) if inst not in on_chain and inst not in members]
            if not following:
                break
            if len(following) > 1:
                problems.append(f"chain {number} forks after {members[-1]}")
                break
            members.append(following[0])
        tail_net = pin_net.get((members[-1], "QN"))
        if tail_net is None or not to_port(tail_net, f"scan_out[{number}]", set()):
            problems.append(f"chain {number} does not end at scan_out[{number}] ({members[-1]})")
            continue
        clocks = {clock_of(inst) for inst in members}
        if clocks != {CHAIN_CLOCKS[number]}:
            problems.append(f"chain {number} spans clocks {sorted(str(clock) for clock in clocks)}")
        synchronizers = [inst for inst in members if re.search(r"\.stage[12]_q", inst)]
        if synchronizers:
            problems.append(f"chain {number} holds synchronizer flops, such as {synchronizers[0]}")
        on_chain.update(members)
        chains += 1
        print(f"      chain {number:2d}: {len(members):5d} flops on {CHAIN_CLOCKS[number]}, "
              f"{members[0]} to {members[-1]}")
    missing = [name for name in scan_flops if name not in on_chain]
    checker.report("scan chains", chains == 16 and not problems,
                   f"{chains} chains from scan_in to scan_out, each in one clock domain" if not problems else "; ".join(problems[:4]))
    checker.report("scan flops on chains", not missing,
                   f"all {len(scan_flops)} scan flops stitched" if not missing else f"{len(missing)} unstitched, such as {missing[0]}")
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    unsynchronized = [name for name in plain if not re.search(r"\.stage[12]_q", name)]
    checker.report("plain flops", not unsynchronized,
                   f"{len(plain)} plain flops, all synchronizer stages" if not unsynchronized
                   else f"{len(unsynchronized)} plain flops outside synchronizers, such as {unsynchronized[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed design, after stitching")
    parser.add_argument("--ratio", type=float, default=2.2, help="outline width over height")
    parser.add_argument("--utilization", type=float, default=0.62, help="starting utilization")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around macros in um")
    parser.add_argument("--channel", type=float, default=14.0, help="least channel width with cells in um")
    parser.add_argument("--top-layer", default="M7", help="highest layer for pins, grid and wires")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    args = parser.parse_args()

    checker = Checker()
    try:
        sizes = read_sizes()
        print(f"reading {args.floorplan}")
        floorplan = read_def(args.floorplan)
        print(f"reading {args.placed}")
        placed = read_def(args.placed)
        check_outline(checker, placed, args.ratio)
        check_utilization(checker, floorplan, sizes, args.utilization)
        check_macros(checker, placed, sizes, args.halo, args.channel)
        check_pins(checker, placed)
        check_layers(checker, placed, args.top_layer)
        check_settings(checker, args.flow, args.top_layer)
        check_scan(checker, placed)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"FAIL  input: {error}")
        return 1
    print(f"{checker.failures} checks failed" if checker.failures else "all floorplan checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
