#!/usr/bin/env python3
# ===========================================================================
# shift_setup.py -- bad timing model: one pin's setup made longer
# ===========================================================================

import re
import sys
from pathlib import Path


def shifted(match, amount):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + amount:g}", match.group(0))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: shift_setup.py LIB PIN PS")
    path, pin, amount = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"shift_setup: no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    timing = re.search(r"timing_type : setup_rising;.*?(?=\n      timing\(\)|\Z)", body, flags=re.S)
    if not timing:
        sys.exit(f"shift_setup: {pin} has no setup_rising arc")
    tables = re.sub(r'values\((.*?)\);', lambda values: shifted(values, amount), timing.group(0), flags=re.S)
    body = body[:timing.start()] + tables + body[timing.end():]
    path.write_text(text[:start] + body + text[end:])
    print(f"shift_setup: setup of {pin} {amount:+g} ps in {path}")


if __name__ == "__main__":
    main()
