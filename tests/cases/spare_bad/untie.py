#!/usr/bin/env python3
# =============================================================================
# untie.py -- bad spare wiring: one spare input moved onto a functional net
# =============================================================================
# Takes the input pin PIN of spare cell CELL off its tie net and puts it on
# the first net of the NETS section that holds a pin of a cell outside the
# spares, rewriting the DEF in place. The floorplan check's spare items must
# then fail.

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: untie.py DEF CELL PIN")
    path, cell, pin = sys.argv[1:]
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end].split(";")
    token = re.compile(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)")
    taken = target = None
    for index, statement in enumerate(nets):
        if taken is None and token.search(statement):
            nets[index] = token.sub("", statement, count=1)
            taken = index
        elif target is None and re.search(r"\(\s*(?!spare_)[A-Za-z_\\][^\s()]*\s+\S+\s*\)", statement) \
                and "spare_" not in statement and "PIN" not in statement:
            target = index
    if taken is None or target is None:
        sys.exit(f"untie: no pin {cell} {pin} on a net, or no functional net, in {path}")
    match = re.search(r"-\s+\S+", nets[target])
    nets[target] = nets[target][:match.end()] + f" ( {cell} {pin} )" + nets[target][match.end():]
    with open(path, "w") as handle:
        handle.write(text[:start] + ";".join(nets) + text[end:])
    print(f"untie: {cell}/{pin} moved to net {match.group(0)[1:].strip()}")


if __name__ == "__main__":
    main()
