#!/usr/bin/env python3
# ===========================================================================
# swap_pins.py -- bad abstract: two pins trade their shapes
# ===========================================================================

import re
import sys
from pathlib import Path


def port_body(text, pin):
    match = re.search(r"^(\s*PIN " + re.escape(pin) + r"\s*\n)(.*?)(^\s*END " + re.escape(pin) + r"\s*$)",
                      text, flags=re.S | re.M)
    if not match:
        sys.exit(f"swap_pins: no pin {pin}")
    return match


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_pins.py LEF PIN PIN")
    path, first, second = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    text = path.read_text()
    one, two = port_body(text, first), port_body(text, second)
    shapes = [re.search(r"PORT.*?END\n", match.group(2), flags=re.S) for match in (one, two)]
    if not all(shapes):
        sys.exit("swap_pins: a pin without a PORT")
    bodies = {first: one.group(2).replace(shapes[0].group(0), shapes[1].group(0)),
              second: two.group(2).replace(shapes[1].group(0), shapes[0].group(0))}
    for match, pin in sorted(((one, first), (two, second)), key=lambda pair: -pair[0].start()):
        text = text[:match.start(2)] + bodies[pin] + text[match.end(2):]
    path.write_text(text)
    print(f"swap_pins: {first} and {second} trade places in {path}")


if __name__ == "__main__":
    main()
