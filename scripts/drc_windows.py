#!/usr/bin/env python3
# =============================================================================
# drc_windows.py -- the DRC windows that a metal-only change touches, and the
# sign-off DRC runs that drew them
# =============================================================================
# Sign-off's DRC of a large block checks a draw of the die's 10 um windows
# (columns and lines over the GDS's outline, the count rounded up) and says
# so in a note; --seed draws others. This reading takes the nets whose
# wiring differs between two DEFs, the shapes of their final wiring that
# their start wiring does not hold (the changed shapes), and the windows that
# any shape of those nets touches. A marker counts on a changed shape where it touches one
# on a layer that the rule's name names. For each sign-off output
# folder given, it reads which windows the run drew from the window files of
# its drc folder (the centre of the small shapes of each file), and the
# markers of its violations.txt. It prints each touched window with the runs
# that drew it, the markers in touched windows by rule, and every marker
# that touches a changed shape. Exits 1 if a touched window was drawn by no run
# or a marker touches a changed shape, and 2 on a folder or file that it
# cannot read.

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
import net_changes  # noqa: E402

HALF_WIDTH_UM = 0.02   # wide enough for every routing layer from M1 to M4


def changed_shapes(start_def, final_def, lef_files):
    start, final = net_changes.read_nets(start_def), net_changes.read_nets(final_def)
    nets = sorted(name for name in final if name not in start or start[name] != final[name])
    vias = net_changes.read_via_layers(lef_files, [start_def, final_def])
    units = None
    with open(final_def) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if not units:
        print(f"drc_windows: no UNITS line in {final_def}")
        sys.exit(2)
    # The changed shapes: those of the final wiring that the start wiring of
    # the same nets does not hold
    before = set()
    for name in nets:
        if name in start:
            before.update(net_changes.wiring_shapes(start[name][1], vias))
    boxes = []
    for name in nets:
        for layer, shape in net_changes.wiring_shapes(final[name][1], vias):
            changed = (layer, shape) not in before
            if shape[0] == "wire":
                (x0, y0), (x1, y1) = shape[1], shape[2]
            elif shape[0] == "via":
                x0, y0 = x1, y1 = shape[2]
            else:
                (px, py), (rx0, ry0, rx1, ry1) = shape[1], shape[2]
                x0, y0, x1, y1 = px + rx0, py + ry0, px + rx1, py + ry1
            boxes.append((name, layer, min(x0, x1) / units - HALF_WIDTH_UM, min(y0, y1) / units - HALF_WIDTH_UM,
                          max(x0, x1) / units + HALF_WIDTH_UM, max(y0, y1) / units + HALF_WIDTH_UM, changed))
    return nets, boxes


def grid(gds, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        print(f"drc_windows: no cell {top} in {gds}")
        sys.exit(2)
    box = cell.dbbox()
    columns, lines = math.ceil(box.width() / 10.0), math.ceil(box.height() / 10.0)
    return box.left, box.bottom, box.width() / columns, box.height() / lines, columns, lines


def drawn_windows(folder, origin):
    """Squares of the grid that the window files of a run's drc folder cover."""
    import klayout.db as db
    left, bottom, width, height, columns, lines = origin
    drc = os.path.join(folder, "drc")
    files = sorted(f for f in os.listdir(drc) if f.startswith("window") and f.endswith(".gds")) if os.path.isdir(drc) else []
    if not files:
        print(f"drc_windows: no window files in {drc}")
        sys.exit(2)
    squares = set()
    for name in files:
        layout = db.Layout()
        layout.read(os.path.join(drc, name))
        small = db.DBox()
        for cell in layout.each_cell():
            for index in layout.layer_indexes():
                for shape in cell.shapes(index).each():
                    box = shape.dbbox()
                    if box.width() < 0.2 and box.height() < 0.2:
                        small += box
        if small.empty():
            print(f"drc_windows: no small shape in {name} to place its window")
            sys.exit(2)
        centre = small.center()
        squares.add((int((centre.x - left) // width), int((centre.y - bottom) // height)))
    return squares


def read_markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        print(f"drc_windows: no {path}")
        sys.exit(2)
    markers = []
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            print(f"drc_windows: unparsed marker line in {path}: {line.strip()}")
            sys.exit(2)
        markers.append((words[0], *[float(value) for value in words[1:]]))
    return markers


def rule_layers(rule):
    """The layers that a rule's name names, such as M2 and V1 in V1.M2.S.1"""
    return {word for word in rule.split(".") if re.fullmatch(r"[MV]\d", word)}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--gds", required=True, help="GDS of the final layout, for the outline")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that define the vias")
    parser.add_argument("--runs", nargs="*", default=[], help="sign-off output folders with a drc folder")
    args = parser.parse_args()

    nets, boxes = changed_shapes(args.start, args.final, args.lef)
    origin = grid(args.gds, args.top)
    left, bottom, width, height, columns, lines = origin

    def square_box(square):
        i, j = square
        return (left + i * width, bottom + j * height, left + (i + 1) * width, bottom + (j + 1) * height)

    touched = {}
    for box in boxes:
        x0, y0, x1, y1 = box[2:6]
        for i in range(max(0, int((x0 - left) // width)), min(columns - 1, int((x1 - left) // width)) + 1):
            for j in range(max(0, int((y0 - bottom) // height)), min(lines - 1, int((y1 - bottom) // height)) + 1):
                if touches(box[2:6], square_box((i, j))):
                    touched.setdefault((i, j), set()).add(box[0])
    print(f"changed nets: {len(nets)}, shapes: {len(boxes)}, changed shapes: {sum(box[6] for box in boxes)}; die of {columns} x {lines} windows of "
          f"{width:.3f} x {height:.3f} um; touched windows: {len(touched)}")

    status = 0
    draws = {folder: drawn_windows(folder, origin) for folder in args.runs}
    markers = {folder: read_markers(folder) for folder in args.runs}
    print("window  column line  box (um)                              nets  drawn by")
    for square in sorted(touched):
        runs = [os.path.basename(os.path.normpath(folder)) for folder in args.runs if square in draws[folder]]
        box = square_box(square)
        print(f"  {square[0]:>3} {square[1]:>3}     ({box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f})  "
              f"{len(touched[square]):>4}  {' '.join(runs) if runs else 'none'}")
    if args.runs:
        never = [square for square in touched if not any(square in draws[folder] for folder in args.runs)]
        print(f"touched windows drawn by some run: {len(touched) - len(never)} of {len(touched)}")
        if never:
            status = 1
        on_changed = 0
        for folder in args.runs:
            name = os.path.basename(os.path.normpath(folder))
            inside = [m for m in markers[folder] if any(touches(m[1:], square_box(s)) for s in touched)]
            hits = [m for m in inside if any(box[6] and box[1] in rule_layers(m[0]) and touches(m[1:], box[2:6])
                                             for box in boxes)]
            on_changed += len(hits)
            print(f"{name}: {len(draws[folder])} windows drawn, {len(draws[folder] & set(touched))} of them touched; "
                  f"{len(markers[folder])} markers, {len(inside)} in touched windows, {len(hits)} on changed shapes")
            by_rule = {}
            for marker in inside:
                by_rule[marker[0]] = by_rule.get(marker[0], 0) + 1
            print("  markers in touched windows by rule: " +
                  (", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"))
            for marker in hits:
                print(f"  ON CHANGED SHAPE {marker[0]} ({marker[1]:.3f} {marker[2]:.3f} {marker[3]:.3f} {marker[4]:.3f})")
        if on_changed:
            status = 1
        print(f"DRC WINDOWS {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
