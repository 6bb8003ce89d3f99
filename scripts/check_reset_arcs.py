#!/usr/bin/env python3
"""Reset pin arcs in the timing models of ccd"""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

RESET_CLOCKS = {
    "rxa_rst_n": "rxa_clk",
    "rxb_rst_n": "rxb_clk",
    "dec_rst_n": "dec_clk",
    "pkt_rst_n": "pkt_clk",
    "cfg_rst_n": "cfg_clk",
}
MODELS = [f"ccd_{corner}" for corner in ("ss", "tt", "ff")] + [f"ccd_shift_{corner}" for corner in ("ss", "tt", "ff")]


class ModelError(Exception):
    pass


def group_body(text, start):
    """Return the text between the brace at start and its match."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ModelError("unbalanced braces")


def reset_arcs(path):
    """Return {reset pin: [related pins of its timing groups]} of one model."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    library = re.search(r"^\s*library\s*\([^)]*\)\s*\{", text, re.M)
    if not library:
        raise ModelError(f"{path}: no library group")
    try:
        group_body(text, library.end() - 1)
    except ModelError:
        raise ModelError(f"{path}: the library group does not close, so the file is cut short")
    if not re.search(r'^\s*cell\s*\(\s*"?ccd"?\s*\)', text, re.M):
        raise ModelError(f"{path}: no cell ccd")
    arcs = {}
    for pin in RESET_CLOCKS:
        found = list(re.finditer(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M))
        if len(found) != 1:
            raise ModelError(f"{path}: {len(found)} groups of pin {pin}, not one")
        body = group_body(text, found[0].end() - 1)
        timings = list(re.finditer(r"\btiming\s*\(\s*\)\s*\{", body))
        related = []
        for timing in timings:
            names = re.findall(r'related_pin\s*:\s*"?([^";]+?)"?\s*;', group_body(body, timing.end() - 1))
            if len(names) != 1:
                raise ModelError(f"{path}: a timing group of {pin} has {len(names)} related pins")
            related.extend(names[0].split())
        arcs[pin] = related
    return arcs


def check(directory, models):
    """Print a line for each reset pin of each model and return the number of faults."""
    faults = 0
    for model in models:
        path = directory / f"{model}.lib"
        if not path.is_file():
            print(f"FAIL  {model}: {path} is missing")
            faults += 1
            continue
        try:
            arcs = reset_arcs(path)
        except ModelError as error:
            print(f"FAIL  {model}: {error}")
            faults += 1
            continue
        for pin, clock in RESET_CLOCKS.items():
            foreign = sorted(set(name for name in arcs[pin] if name != clock))
            own = arcs[pin].count(clock)
            if foreign:
                print(f"FAIL  {model} {pin}: arcs related to {', '.join(foreign)} beside its own {clock}")
                faults += 1
            elif not own:
                print(f"FAIL  {model} {pin}: no arc related to its own {clock}")
                faults += 1
            else:
                print(f"PASS  {model} {pin}: {own} arcs, all related to {clock}")
    return faults


def plant(directory, models):
    """Give a copy of the first model an arc from rxa_rst_n to dec_clk, and return 0 if the check fails it."""
    source = directory / f"{models[0]}.lib"
    if not source.is_file():
        print(f"FAIL  planted: {source} is missing")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        target = Path(scratch) / source.name
        shutil.copy(source, target)
        text = target.read_text()
        opening = re.search(r'^\s*pin\s*\(\s*"?rxa_rst_n"?\s*\)\s*\{', text, re.M)
        if not opening:
            print(f"FAIL  planted: no pin rxa_rst_n in {source}")
            return 1
        arc = ('\n      timing() {\n        related_pin : "dec_clk";\n        timing_type : setup_rising;\n'
               '        rise_constraint(scalar) { values ("10"); }\n'
               '        fall_constraint(scalar) { values ("10"); }\n      }')
        target.write_text(text[:opening.end()] + arc + text[opening.end():])
        print(f"planted: an arc from rxa_rst_n to dec_clk in a copy of {source}")
        faults = check(Path(scratch), [models[0]])
    if faults:
        print("PASS  planted: the check fails the model with the foreign arc")
        return 0
    print("FAIL  planted: the check passed the model with the foreign arc")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--models", nargs="+", default=MODELS, help="model names without .lib")
    parser.add_argument("--planted", action="store_true", help="check a copy of the first model with a foreign arc")
    args = parser.parse_args()
    if args.planted:
        return plant(args.dir, args.models)
    print(f"reset arcs: {len(args.models)} models in {args.dir}")
    faults = check(args.dir, args.models)
    print(f"reset arcs: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
