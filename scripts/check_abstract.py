#!/usr/bin/env python3
# Abstract outline and pins against a reference abstract

import argparse
import re
import sys


def read_abstract(path):
    """Return the macro's size, origin and pins (direction, use and port shapes by layer) from a LEF file."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  input: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"FAIL  input: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    abstract = {"name": name, "pins": {}}
    for key in ("SIZE", "CLASS"):
        match = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        if not match:
            sys.exit(f"FAIL  input: {path} has no {key}")
        abstract[key.lower()] = match.group(1).split()
    origin = re.search(r"^\s*ORIGIN (.*?) ;", body, re.M)
    abstract["origin"] = origin.group(1).split() if origin else ["0", "0"]
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                shapes.append((layer, tuple(float(value) for value in words[1:-1])))
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        abstract["pins"][pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    if not abstract["pins"]:
        sys.exit(f"FAIL  input: {path} has no pins")
    return abstract


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("abstract")
    args = parser.parse_args()
    reference = read_abstract(args.reference)
    abstract = read_abstract(args.abstract)
    print(f"abstract: {args.abstract} against {args.reference}")

    # Compare outline, then every pin
    failures = 0
    for key in ("name", "class", "size", "origin"):
        if reference[key] != abstract[key]:
            print(f"FAIL  {key}: {' '.join(abstract[key])} instead of {' '.join(reference[key])}")
            failures += 1
    print(f"outline: {' x '.join(reference['size'][0::2])} um, origin {' '.join(reference['origin'])}")
    for pin in sorted(set(reference["pins"]) | set(abstract["pins"])):
        if pin not in abstract["pins"]:
            print(f"FAIL  pin {pin}: missing")
            failures += 1
        elif pin not in reference["pins"]:
            print(f"FAIL  pin {pin}: not in the reference")
            failures += 1
        elif reference["pins"][pin] != abstract["pins"][pin]:
            print(f"FAIL  pin {pin}: direction, use or shapes differ")
            failures += 1
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"pins: {len(reference['pins'])} compared with {shapes} shapes, {failures} differences")
    print("PASS abstract" if not failures else "FAIL abstract")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
