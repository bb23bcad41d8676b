#!/usr/bin/env python3
# =============================================================================
# drop_output.py -- turn output ports of a netlist into internal wires
# =============================================================================
"""Usage: drop_output.py NETLIST OUT PORT [PORT ...]"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_output: no module header in " + source)

    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit("drop_output: not every port named is in the header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";",
                              text, count=1)
        if count != 1:
            sys.exit("drop_output: no declaration of " + port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
