#!/usr/bin/env python3
# =============================================================================
# reuse.py -- the changed nets' wires above M4 kept for the new nets
# =============================================================================
# A changed net whose old wiring reaches V4 keeps its wires on M4 and above,
# with the V3 vias where they land, so that no mask above M4 changes. The
# four row-bit-120 nets hand theirs to the new invalid term of their unit,
# whose status loads lie at the far end; any other such net keeps its own.
# Every other wire of the changed nets is dropped and routed again. The
# kept pieces go into the owners' entries of the patched DEF, for the
# routing session to hold and join.

import argparse
import re
import sys

HIGH_LAYERS = {"M5", "M6", "M7", "M8", "M9"}
HIGH_VIAS = {"VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}
KEPT_LAYERS = HIGH_LAYERS | {"M4"}
KEPT_VIAS = HIGH_VIAS | {"VIA34"}


def net_entries(lines):
    """Index of the first and last line of every statement of the NETS section."""
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+", line))
    entries, first = {}, None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        if first is None and line.lstrip().startswith("- "):
            first = index
        if first is not None and line.rstrip().endswith(";"):
            entries[lines[first].split()[1]] = (first, index)
            first = None
    return entries


def elements(text):
    """Path elements of a net statement's wiring, each without its ROUTED or NEW."""
    match = re.search(r"\+\s+ROUTED\s", text)
    if not match:
        return []
    wiring = text[match.end():].rstrip().rstrip(";")
    return [part.strip() for part in re.split(r"\s+NEW\s+", wiring) if part.strip()]


def layer_and_via(element):
    words = element.split()
    return words[0], (words[-1] if not words[-1].endswith(")") else None)


def is_high(element):
    layer, via = layer_and_via(element)
    return layer in HIGH_LAYERS or via in HIGH_VIAS


def is_kept(element):
    layer, via = layer_and_via(element)
    return (layer in KEPT_LAYERS and via in (None, *KEPT_VIAS)) or via in KEPT_VIAS


def read_moves(patch):
    owners = {}
    text = open(patch).read()
    match = re.search(r"^set eco3_moves \{(.*)\}$", text, re.M)
    if not match:
        raise SystemExit(f"reuse: {patch} has no eco3_moves")
    for old, new in re.findall(r"\{\S+ \S+ (\S+) (\S+)\}", match.group(1)):
        owners.setdefault(old, set()).add(new)
    for old, new in owners.items():
        if len(new) != 1:
            raise SystemExit(f"reuse: loads of {old} move to several nets {sorted(new)}")
    return {old: new.pop() for old, new in owners.items()}


def main():
    parser = argparse.ArgumentParser(description="Keeps the changed nets' wires above M4 for their owners.")
    parser.add_argument("--start", required=True, help="routed 1.2 DEF")
    parser.add_argument("--patched", required=True, help="DEF with the new connections, changed nets unrouted")
    parser.add_argument("--patch", required=True, help="the ECO's patch.tcl")
    parser.add_argument("--nets", required=True, help="names of the changed nets")
    parser.add_argument("--out", required=True, help="patched DEF with the kept pieces")
    parser.add_argument("--owners", required=True, help="list of the nets that own kept pieces")
    args = parser.parse_args()

    changed = open(args.nets).read().split()
    moves = read_moves(args.patch)
    start_lines = open(args.start).read().splitlines(keepends=True)
    start_entries = net_entries(start_lines)
    kept = {}
    for name in changed:
        if name not in start_entries:
            continue
        first, last = start_entries[name]
        wiring = elements("".join(start_lines[first:last + 1]))
        if not any(is_high(e) for e in wiring):
            continue
        upper = [e for e in wiring if is_kept(e)]
        owner = moves.get(name, name)
        if owner in kept:
            raise SystemExit(f"reuse: {owner} would own the upper wires of two nets")
        kept[owner] = (name, upper)

    lines = open(args.patched).read().splitlines(keepends=True)
    entries = net_entries(lines)
    for owner, (name, upper) in kept.items():
        if owner not in entries:
            raise SystemExit(f"reuse: {owner} is not in the patched DEF")
        first, last = entries[owner]
        body = "".join(lines[first:last + 1])
        if re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", body):
            raise SystemExit(f"reuse: {owner} still has wiring in the patched DEF")
        wiring = "\n      + ROUTED " + "\n      NEW ".join(upper) + " ;\n"
        lines[last] = lines[last].rstrip().rstrip(";").rstrip() + wiring
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    with open(args.owners, "w") as handle:
        for owner in sorted(kept):
            handle.write(f"{owner} {kept[owner][0]} {len(kept[owner][1])}\n")
    for owner in sorted(kept):
        print(f"reuse: {owner} keeps {len(kept[owner][1])} pieces on M4 and above of {kept[owner][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
