#!/usr/bin/env python3
# =============================================================================
# picture.py -- used spares and changed routes over the layout
# =============================================================================

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def route_segments(text):
    """Segments of every path of one net's routing statement."""
    segments = []
    for element in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points, last = [], None
        for x, y in POINT.findall(element.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        segments.extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Draws the used spares and the changed routes over the layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare table with the use of each spare")
    parser.add_argument("--nets", required=True, help="names of the changed nets")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used, free = set(), set()
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            (free if row["use"] in ("free", "tie") else used).add(row["instance"])
    changed = set(open(args.nets).read().split())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    kinds = ("die", "macro", "cell", "free", "route", "used")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
    counts = dict.fromkeys(kinds, 0)
    section, statement = None, []
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.Box(*numbers[:4]))
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, _ = match.groups()
                name = name.replace("\\", "")
                if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
                    continue
                width, height = sizes[master]
                box = db.Box(int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000))
                kind = "macro" if master.startswith("fakeram") else "used" if name in used \
                    else "free" if name in free else "cell"
                top.shapes(layers[kind]).insert(box.enlarged(400, 400) if kind == "used" else box)
                counts[kind] += 1
            elif section == "NETS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    name = text.split()[1]
                    if name in changed:
                        for start, end in route_segments(text):
                            path = db.Path([db.Point(*start), db.Point(*end)], 300)
                            top.shapes(layers["route"]).insert(path)
                            counts["route"] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0x4060a0, "cell": 0x303030, "free": 0x40a040,
               "route": 0xffd040, "used": 0xff4040}
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 900, 650)
    print(f"picture: {counts['used']} used spares, {counts['free']} free spares and ties, "
          f"{counts['route']} route segments of {len(changed)} changed nets in {args.png}")


if __name__ == "__main__":
    main()
