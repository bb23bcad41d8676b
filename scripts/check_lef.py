#!/usr/bin/env python3
# ===========================================================================
# check_lef.py -- hand-off abstract against the routed layout
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Pins run north to south on the west and east edges, west to east on the north
EDGES = ("west", "north", "east", "south")
BUCKET = 10.0


# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
def expand(entry):
    bus = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", entry)
    if not bus:
        return [entry]
    name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    edges = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "edge":
            current = words[1]
            edges[current] = {"layer": words[2], "pins": []}
        elif current is None:
            raise ValueError(f"{path}: pin {words[0]} before any edge line")
        else:
            edges[current]["pins"] += expand(words[0])
    return edges


# -----------------------------------------------------------------------------
# Netlist ports
# -----------------------------------------------------------------------------
def netlist_ports(path, design):
    text = Path(path).read_text(errors="replace")
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\b", text)
    if not start:
        raise ValueError(f"{path}: no module {design}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        for name in (name.strip() for name in names.split(",")):
            if msb == "":
                ports[name] = direction
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
def read_lef(path, design):
    text = Path(path).read_text(errors="replace")
    macro = re.search(r"^\s*MACRO\s+" + re.escape(design) + r"\s*$(.*?)^\s*END\s+" + re.escape(design) + r"\s*$",
                      text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
    pins, obstructions = {}, defaultdict(list)
    pin, layer, section = None, None, None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and pin and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            section = None
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
        elif words[0] == "POLYGON":
            raise ValueError(f"{path}: a POLYGON, which this check does not read")
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, with_routes=True):
    """Die, pins and every routed wire, patch and via point, in DEF units."""
    units, die = 1000.0, None
    pins = {}
    wires = defaultdict(list)
    section = None
    pin = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in words if value.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS" or with_routes and words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "at": None}
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        pin["direction"] = words[index + 1]
                    elif word == "USE":
                        pin["use"] = words[index + 1]
                    elif word == "LAYER":
                        numbers = [int(value) for value in words[index + 2:] if value.lstrip("-").isdigit()]
                        pin["shapes"].append((words[index + 1], tuple(numbers[:4])))
                    elif word in ("PLACED", "FIXED", "COVER"):
                        pin["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                if words[-1] == ";":
                    pins[pin["name"]] = pin
            else:
                statement += words
                if words[-1] == ";":
                    routes(statement, wires)
                    statement = []
    placed = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            continue
        x0, y0, orientation = pin["at"]
        turn = ORIENTATIONS[orientation]
        shapes = []
        for layer, (ax, ay, bx, by) in pin["shapes"]:
            (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
            shapes.append((layer, (x0 + min(px, qx), y0 + min(py, qy), x0 + max(px, qx), y0 + max(py, qy))))
        placed[name] = dict(pin, shapes=shapes)
    return units, die, placed, wires


def routes(words, wires):
    """Segments, patches and via points of one net, by layer."""
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW") or index + 1 >= len(words):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        points = []
        while index < len(words) and words[index] not in ("NEW", ";"):
            word = words[index]
            if word == "+":
                if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                index += 2
                continue
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (None, None)
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                points.append(point)
                index += 3
                while words[index] != ")":
                    index += 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = points[-1]
                wires[layer].append((x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
                continue
            index += 1
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            wires[layer].append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        if len(points) == 1:
            x, y = points[0]
            wires[layer].append((x, y, x, y))


# -----------------------------------------------------------------------------
# Cover
# -----------------------------------------------------------------------------
class Cover:
    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = defaultdict(list)
        for number, box in enumerate(boxes):
            for key in self.keys(box):
                self.buckets[key].append(number)

    @staticmethod
    def keys(box):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                yield i, j

    def covers(self, box):
        near = {number for key in self.keys(box) for number in self.buckets.get(key, ())}
        boxes = [self.boxes[number] for number in near]
        if any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in boxes):
            return True
        xs = sorted({box[0], box[2]} | {edge for b in boxes for edge in (b[0], b[2]) if box[0] < edge < box[2]})
        ys = sorted({box[1], box[3]} | {edge for b in boxes for edge in (b[1], b[3]) if box[1] < edge < box[3]})
        samples_x = [(a + b) / 2 for a, b in zip(xs, xs[1:])] or xs
        samples_y = [(a + b) / 2 for a, b in zip(ys, ys[1:])] or ys
        return all(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes) for x in samples_x for y in samples_y)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        for line in list(details)[:8]:
            print(f"     {line}")
        self.passed += ok
        self.failed += not ok


def edge_of(box, width, height, slack):
    touching = [name for name, test in (("west", box[0] <= slack), ("south", box[1] <= slack),
                                        ("east", box[2] >= width - slack), ("north", box[3] >= height - slack))
                if test]
    return touching[0] if len(touching) == 1 else None


def along(edge, box):
    """Position along the edge in the pin order's direction."""
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return {"west": -centre_y, "east": -centre_y, "north": centre_x, "south": centre_x}[edge]


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off abstract of one block.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the same layout")
    parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        order = read_pin_order(args.pin_order)
        ports = netlist_ports(args.netlist, args.design)
        size, pins, obstructions = read_lef(args.lef, args.design)
        units, die, placed, wires = read_def(args.routed)
        if die is None:
            raise ValueError(f"{args.routed}: no DIEAREA")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL the check cannot run: {error}")
        print("lef check: 0 passed, 1 failed")
        print("LEF CHECK FAIL")
        return 1

    # Size
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    verdicts.add(size is not None and abs(size[0] - width) < 0.5 / units and abs(size[1] - height) < 0.5 / units,
                 f"size: {size[0]:.3f} x {size[1]:.3f} um, routed die {width:.3f} x {height:.3f} um" if size
                 else "size: the macro has no SIZE")

    # Ports as pins
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signal)
                   if signal[name]["direction"] != ports[name].upper())
    verdicts.add(not (missing or extra or wrong),
                 f"pins: {len(ports) - len(missing)} of {len(ports)} netlist ports, directions as in the netlist",
                 [f"missing {' '.join(missing[:10])}"] * bool(missing) + [f"not in the netlist {' '.join(extra[:10])}"]
                 * bool(extra) + [f"direction differs {' '.join(wrong[:10])}"] * bool(wrong))

    # Pin order file against the netlist
    listed = [name for edge in order.values() for name in edge["pins"]]
    twice = sorted({name for name in listed if listed.count(name) > 1})
    unlisted = sorted(set(ports) - set(listed))
    verdicts.add(not twice and not unlisted and set(listed) <= set(ports),
                 f"pin order: {len(listed)} pins on {len(order)} edges, each netlist port once",
                 [f"twice {' '.join(twice[:10])}"] * bool(twice) + [f"not listed {' '.join(unlisted[:10])}"]
                 * bool(unlisted) + [f"not a port {' '.join(sorted(set(listed) - set(ports))[:10])}"]
                 * bool(set(listed) - set(ports)))

    # Edge, layer and position of each pin
    slack = 0.5 / units
    misplaced = []
    for edge, entry in order.items():
        for name in entry["pins"]:
            shapes = signal.get(name, {}).get("shapes", [])
            if len(shapes) != 1:
                misplaced.append(f"{name}: {len(shapes)} shapes in the abstract")
                continue
            layer, box = shapes[0]
            routed = placed.get(name)
            routed_box = tuple(value / units for value in routed["shapes"][0][1]) if routed and routed["shapes"] else None
            if layer != entry["layer"]:
                misplaced.append(f"{name}: on {layer}, the pin order gives {entry['layer']}")
            elif edge_of(box, width, height, slack) != edge:
                misplaced.append(f"{name}: on the {edge_of(box, width, height, slack) or 'no single'} edge, "
                                 f"the pin order gives {edge}")
            elif routed_box is None or routed["shapes"][0][0] != layer or \
                    any(abs(a - b) > slack for a, b in zip(box, routed_box)):
                misplaced.append(f"{name}: at {box}, the routed DEF has {routed_box}")
    verdicts.add(not misplaced, f"pin places: edge and layer as in the pin order, shapes as in the routed DEF",
                 misplaced)

    for edge, entry in order.items():
        present = [name for name in entry["pins"] if len(signal.get(name, {}).get("shapes", [])) == 1]
        ranked = sorted(present, key=lambda name: along(edge, signal[name]["shapes"][0][1]))
        swapped = [f"{ranked[index]} stands where {name} is listed"
                   for index, name in enumerate(present) if ranked[index] != name]
        verdicts.add(not swapped, f"order {edge}: {len(present)} pins in the listed order", swapped)

    # Obstructions over every routed layer
    for layer in sorted(wires):
        cover = Cover(obstructions.get(layer, []))
        shapes = wires[layer]
        bare = [shape for shape in shapes if not cover.covers(tuple(value / units for value in shape))]
        verdicts.add(not bare, f"obstruction {layer}: {len(shapes) - len(bare)} of {len(shapes)} routed shapes covered",
                     [f"bare at {tuple(round(value / units, 3) for value in shape)} um" for shape in bare[:5]])

    print(f"lef check: {verdicts.passed} passed, {verdicts.failed} failed")
    print("LEF CHECK PASS" if verdicts.failed == 0 else "LEF CHECK FAIL")
    return 0 if verdicts.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
