#!/usr/bin/env python3
# =============================================================================
# net_changes.py -- nets whose connections or wiring differ between two DEFs
# =============================================================================
# The flow's own reading of what a stage on a routed layout changed: each
# net of the NETS section is compared by its pins and its routing
# statements. Prints the counts and the first names of each kind; fails on
# a DEF without a NETS section. With --layers it also names the layers on
# which the wiring of those nets lies, before or after, from the wire
# statements and the layers of each via.

import argparse
import collections
import re
import sys


def read_nets(path):
    nets = {}
    in_nets = False
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"net_changes: unparsed net statement in {path}: {text[:80]}")
                name = match.group(1)
                split = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
                pins = " ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", split[0])))
                wiring = split[1] if len(split) > 1 else ""
                nets[name] = (pins, wiring)
                statement = []
    if not in_nets:
        raise SystemExit(f"net_changes: {path} has no NETS section")
    return nets


def read_via_layers(lef_files, def_files):
    """Layers of every via that the LEF files and the DEFs' VIAS sections define."""
    vias = {}
    for path in lef_files:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    vias[via] = set()
                elif via and len(words) >= 2 and words[0] == "LAYER":
                    vias[via].add(words[1])
                elif via and words[:1] == ["END"] and words[1:2] == [via]:
                    via = None
    for path in def_files:
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("VIAS "):
                    inside = True
                elif line.startswith("END VIAS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        via = match.group(1)
                        vias[via] = set()
                    layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                    if layers:
                        vias[via].update(layers.groups())
                    vias[via].update(re.findall(r"\+\s+RECT\s+(\S+)", line))
    return vias


def wiring_shapes(wiring, vias):
    """Shapes of a net's wiring, each as (layer, geometry), a via on each of its layers."""
    shapes = []
    for element in re.split(r"\b(?:ROUTED|NEW)\s+", wiring):
        words = element.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points, last = [], None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element.split("RECT")[0]):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            points.append(last)
        tail = [w for w in words if re.match(r"^[A-Za-z_]\w*$", w) and w not in ("RECT", "MASK", "VIRTUAL")]
        via = tail[-1] if len(tail) > 1 else None
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
        if rect:
            shapes.append((layer, ("rect", points[0], tuple(int(v) for v in rect.groups()))))
        for start, end in zip(points, points[1:]):
            shapes.append((layer, ("wire",) + tuple(sorted((start, end)))))
        if via:
            if via not in vias:
                raise SystemExit(f"net_changes: via {via} is not defined in the LEF or the DEFs")
            for via_layer in vias[via]:
                shapes.append((via_layer, ("via", via, points[-1])))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the stage")
    parser.add_argument("--final", required=True, help="DEF after the stage")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the stage's own nets")
    parser.add_argument("--layers", action="store_true", help="name the layers of the changed wiring")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that define the vias")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = sorted(n for n in set(start) & set(final) if start[n][0] != final[n][0])
    rerouted = sorted(n for n in set(start) & set(final) if start[n][0] == final[n][0] and start[n][1] != final[n][1])
    own = [n for n in added if n.startswith(args.prefix)]
    print(f"nets in the start layout: {len(start)}, in the final layout: {len(final)}")
    print(f"added: {len(added)} ({len(own)} named {args.prefix}*) {added[:4]}")
    print(f"removed: {len(removed)} {removed[:4]}")
    print(f"pins changed: {len(rewired)} {rewired[:4]}")
    print(f"wiring changed, pins equal: {len(rerouted)} {rerouted[:8]}")
    print(f"nets added or changed: {len(added) + len(rewired) + len(rerouted)}")
    if args.layers:
        vias = read_via_layers(args.lef, [args.start, args.final])
        before, after = collections.Counter(), collections.Counter()
        for name in removed + rewired + rerouted:
            before.update(wiring_shapes(start[name][1], vias))
        for name in added + rewired + rerouted:
            after.update(wiring_shapes(final[name][1], vias))
        changed = collections.Counter()
        for shape in set(before) | set(after):
            if before[shape] != after[shape]:
                changed[shape[0]] += abs(before[shape] - after[shape])
        order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
        layers = sorted(set(layer for layer, _ in before) | set(layer for layer, _ in after), key=order)
        print("shapes of the changed nets by layer, before, after, differing (any net):")
        for layer in layers:
            print(f"  {layer:<4} {sum(v for k, v in before.items() if k[0] == layer):>6} "
                  f"{sum(v for k, v in after.items() if k[0] == layer):>6} {changed[layer]:>6}")
        print(f"layers that change: {' '.join(sorted(changed, key=order))}")
        print(f"layers whose shapes are all kept: {' '.join(l for l in layers if l not in changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
