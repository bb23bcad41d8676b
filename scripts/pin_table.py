#!/usr/bin/env python3
# ===========================================================================
# pin_table.py -- pin table of the routed block, edge by edge
# ===========================================================================

import argparse
import csv
import sys

from check_lef import read_def

# Along each edge in the pin order's direction: north to south on the west and
# east edges, west to east on the north and south edges
EDGES = ("west", "north", "east", "south")


def edge_of(box, die):
    touching = [edge for edge, test in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                                        ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if test]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF.")
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--out", required=True, help="CSV file")
    args = parser.parse_args()

    units, die, pins, _ = read_def(args.routed, with_routes=False)
    if die is None or not pins:
        print(f"pin table: no die or no pins in {args.routed}")
        return 1

    rows, astray = [], []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            astray.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            astray.append(f"{name}: on no single edge")
            continue
        x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
        rank = -y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), rank, edge, name, pin["direction"].lower(), layer, x, y))
    if astray:
        print("pin table: pins off the edges: " + "; ".join(astray[:10]))
        return 1

    rows.sort()
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index, previous = 0, None
        for _, _, edge, name, direction, layer, x, y in rows:
            index = index + 1 if edge == previous else 1
            previous = edge
            writer.writerow([edge, index, name, direction, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    print("pin table: " + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count) + f" in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
