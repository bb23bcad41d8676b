#!/usr/bin/env python3
# =============================================================================
# eco_picture.py -- places of the ECO's cells over the layout
# =============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new-cells", required=True, help="names of the cells that the ECO added")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    new_cells = set(open(args.new_cells).read().split())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {
        "die": layout.layer(1, 0),
        "macro": layout.layer(2, 0),
        "cell": layout.layer(3, 0),
        "eco": layout.layer(4, 0),
    }

    units = 1000
    inside = False
    counts = {"macro": 0, "cell": 0, "eco": 0}
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.Box(*numbers[:4]))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, _ = match.groups()
                if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
                    continue
                width, height = sizes[master]
                box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
                if master.startswith("fakeram"):
                    kind = "macro"
                elif name.replace("\\", "") in new_cells:
                    kind = "eco"
                else:
                    kind = "cell"
                top.shapes(layers[kind]).insert(box)
                counts[kind] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0x4060a0, "cell": 0x303030, "eco": 0xff4040}
    for kind, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 640, 460)
    print(f"eco_picture: {counts['eco']} new cells, {counts['cell']} others, {counts['macro']} macros in {args.png}")


if __name__ == "__main__":
    main()
