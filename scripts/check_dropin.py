#!/usr/bin/env python3
# =============================================================================
# check_dropin.py -- the abstract of a drop-in against the one it replaces
# =============================================================================
# Compares the macro of two LEF abstracts: the size, the origin, the pin
# names and directions, and every pin's shapes (layer and rectangle, to the
# nanometre). Prints PASS or FAIL for the size and the pin set, a FAIL line
# for each pin that differs, and a summary; exits 1 on any difference and 2
# on a file that it cannot read as an abstract of the design.

import argparse
import re
import sys


def read_macro(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_dropin: {error}")
    match = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design) + r"\s*$",
                      text, flags=re.S | re.M)
    if not match:
        print(f"check_dropin: no macro {design} in {path}")
        sys.exit(2)
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, flags=re.M)
    if not size:
        print(f"check_dropin: macro {design} in {path} has no SIZE")
        sys.exit(2)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [round(float(value) * 1000) for value in words[1:5]]
                shapes.append((layer, tuple(values)))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        print(f"check_dropin: macro {design} in {path} has no pins")
        sys.exit(2)
    return (size.groups(), origin.groups() if origin else ("0", "0")), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True, help="the new abstract")
    parser.add_argument("--reference", required=True, help="the abstract that it replaces")
    args = parser.parse_args()
    (size, origin), pins = read_macro(args.lef, args.design)
    (reference_size, reference_origin), reference_pins = read_macro(args.reference, args.design)

    failures = 0
    same_outline = [float(v) for v in size] == [float(v) for v in reference_size] and \
        [float(v) for v in origin] == [float(v) for v in reference_origin]
    print(f"{'PASS' if same_outline else 'FAIL'} size: {size[0]} x {size[1]} um at {origin[0]} {origin[1]}, "
          f"reference {reference_size[0]} x {reference_size[1]} um at {reference_origin[0]} {reference_origin[1]}")
    failures += not same_outline

    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    same_set = not missing and not extra
    print(f"{'PASS' if same_set else 'FAIL'} pin set: {len(pins)} pins, reference {len(reference_pins)}; "
          f"missing {missing[:4]}, extra {extra[:4]}")
    failures += not same_set

    differing = 0
    for name in sorted(set(pins) & set(reference_pins)):
        direction, shapes = pins[name]
        reference_direction, reference_shapes = reference_pins[name]
        if direction != reference_direction:
            print(f"FAIL pin {name}: direction {direction}, reference {reference_direction}")
            differing += 1
        elif shapes != reference_shapes:
            print(f"FAIL pin {name}: shapes {shapes[:2]}, reference {reference_shapes[:2]}")
            differing += 1
    failures += differing
    compared = len(set(pins) & set(reference_pins))
    print(f"dropin: {compared} pins compared, {differing} differ; "
          f"{'PASS' if failures == 0 else 'FAIL'} {args.lef} against {args.reference}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
