#!/usr/bin/env python3
# ===========================================================================
# move_pin.py -- bad abstract: one pin's shapes moved along its edge
# ===========================================================================
# Moves every RECT of pin PIN by DY um in y (a west or east pin) or in x (a
# north or south pin, when --x is given), rewriting the LEF in place.

import re
import sys
from pathlib import Path


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--x"]
    if len(arguments) != 3:
        sys.exit("usage: move_pin.py LEF PIN DISTANCE [--x]")
    path, pin, distance = Path(arguments[0]), arguments[1], float(arguments[2])
    along_x = "--x" in sys.argv
    text = path.read_text()
    match = re.search(r"^(\s*PIN " + re.escape(pin) + r"\s*\n)(.*?)(^\s*END " + re.escape(pin) + r"\s*$)",
                      text, flags=re.S | re.M)
    if not match:
        sys.exit(f"move_pin: no pin {pin}")

    def move(rect):
        values = [float(value) for value in rect.group(2).split()]
        for index in ((0, 2) if along_x else (1, 3)):
            values[index] += distance
        return rect.group(1) + " ".join(f"{value:.3f}" for value in values) + rect.group(3)

    body, count = re.subn(r"(RECT\s+)([-\d.\s]+?)(\s*;)", move, match.group(2))
    if count == 0:
        sys.exit(f"move_pin: pin {pin} has no RECT")
    path.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"move_pin: {count} shapes of {pin} moved by {distance} um in {path}")


if __name__ == "__main__":
    main()
