#!/usr/bin/env python3
# =============================================================================
# netlist_patch.py -- functional patch from the patched synthesis
# =============================================================================
# Every net of both netlists gets a structural signature, built from the
# register, macro and port names up through the gates. Buffers and delay
# cells pass their input's signature, an inverter pair cancels, drive and
# threshold are ignored, and commutative inputs are sorted. A net of the
# patched synthesis whose signature a routed net has is taken from the
# routed design, since equal structure means equal function; every other
# gate in the fan-in of a changed register is copied.

import argparse
import collections
import json
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
SYMMETRIC = re.compile(r"^(AND\d|NAND\d|OR\d|NOR\d|XOR2|XNOR2|MAJ|MAJI|FA|HA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------
def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def function_of(cell):
    """Logic function of a cell: its name without drive strength and threshold."""
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)
    base = re.sub(r"x(p?\d+)(p\d+)?(f|DC)?$", "", base)
    if base in INVERTERS:
        return "INV"
    if base in TRANSPARENT:
        return "BUF"
    return base


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, lef_pins):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "assign":
                raise SystemExit(f"netlist_patch: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"netlist_patch: unparsed statement: {statement[:80]}")
            cell, name, body_text = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body_text):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net.strip():
                    connections[pin] = clean(net)
            if cell not in lef_pins:
                raise SystemExit(f"netlist_patch: no LEF for cell {cell} of {name}")
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                direction = lef_pins[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"netlist_patch: pin {pin} of {cell} is not in its LEF")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"netlist_patch: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)

    def declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", text.strip(), re.S)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [clean(n) for n in match.group(3).split(",")]
            bits = [f"{n}[{i}]" for n in names for i in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [clean(n) for n in text.split(",")]
        if kind == "input":
            self.inputs.extend(bits)
        elif kind == "output":
            self.outputs.extend(bits)


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------
class Signatures:
    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def of_netlist(self, netlist, lef_pins):
        """Signature of every driven net, by a walk from the cut points."""
        signature = {}
        for net in netlist.drivers:
            if net in signature:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signature:
                    stack.pop()
                    continue
                instance, pin = netlist.drivers.get(current, (None, None))
                if instance is None:
                    signature[current] = self.intern(("undriven", current))
                    stack.pop()
                    continue
                if instance == "":
                    signature[current] = self.intern(("port", current))
                    stack.pop()
                    continue
                cell, connections = netlist.instances[instance]
                if SEQUENTIAL.match(cell):
                    signature[current] = self.intern(("cut", instance, pin))
                    stack.pop()
                    continue
                function = function_of(cell)
                if function in ("TIEHI", "TIELO"):
                    signature[current] = self.intern(("constant", function))
                    stack.pop()
                    continue
                inputs = {p: n for p, n in connections.items() if lef_pins[cell][p] != "OUTPUT"}
                pending = [n for n in inputs.values() if n not in signature]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                signature[current] = self.gate(function, pin, {p: signature[n] for p, n in inputs.items()})
        return signature

    def gate(self, function, output, inputs):
        if function == "BUF":
            return next(iter(inputs.values()))
        if function == "INV":
            value = next(iter(inputs.values()))
            key = self.keys[value]
            if key[0] == "gate" and key[1] == "INV":
                return key[3][0]
            return self.intern(("gate", "INV", "Y", (value,)))
        if SYMMETRIC.match(function):
            canonical = tuple(sorted(inputs.values()))
        elif GROUPED.match(function):
            groups = collections.defaultdict(list)
            for pin, value in inputs.items():
                groups[pin.rstrip("0123456789")].append(value)
            canonical = tuple(sorted(tuple(sorted(g)) for g in groups.values()))
        else:
            canonical = tuple(value for _, value in sorted(inputs.items()))
        return self.intern(("gate", function, output, canonical))


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
def compare_points(netlist, lef_pins):
    """Input pins of registers, macros and clock gates, and output ports."""
    points = []
    for name, (cell, connections) in netlist.instances.items():
        if SEQUENTIAL.match(cell):
            for pin, net in connections.items():
                if lef_pins[cell][pin] != "OUTPUT" and pin not in ("CLK", "clk"):
                    points.append(((name, pin), net))
    for port in netlist.outputs:
        points.append((("", port), port))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip-pins", nargs="*", default=["SE", "SI"])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="regular expressions of the registers whose next state the change reaches")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for cell places")
    parser.add_argument("--out", required=True, help="folder for patch.json, patch.tcl and estimate.rpt")
    parser.add_argument("--except-toml", help="sign-off exception list of the removed cells to write")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    routed = Netlist(args.routed, lef_pins)
    patched = Netlist(args.patched, lef_pins)
    signatures = Signatures()
    routed_signature = signatures.of_netlist(routed, lef_pins)
    patched_signature = signatures.of_netlist(patched, lef_pins)

    # routed net for each signature, nearest its source
    reuse = {}
    for net, value in routed_signature.items():
        if net not in routed.drivers:
            continue
        instance, _ = routed.drivers[net]
        depth = 0 if instance == "" else (1 if function_of(routed.instances[instance][0]) == "BUF" else 0)
        if value not in reuse or depth < reuse[value][1]:
            reuse[value] = (net, depth)

    # changed points
    changed, missing = [], []
    selected = [re.compile(pattern + "$") for pattern in args.changed]
    for (instance, pin), net in compare_points(patched, lef_pins):
        if pin in args.skip_pins:
            continue
        if not any(pattern.match(instance) for pattern in selected):
            continue
        if instance == "":
            routed_net = net
        elif instance in routed.instances:
            routed_net = routed.instances[instance][1].get(pin)
        else:
            missing.append(instance)
            continue
        new_value = patched_signature.get(net)
        old_value = routed_signature.get(routed_net)
        if new_value != old_value:
            changed.append((instance, pin, net, routed_net))
    if missing:
        raise SystemExit(f"netlist_patch: {len(missing)} registers of the patched synthesis are not in the "
                         f"routed netlist, such as {missing[:5]}")

    # copy the cones
    created = {}
    new_nets = {}
    connect = []
    counter = [0]

    def resolve(net):
        value = patched_signature[net]
        if value in reuse:
            return reuse[value][0]
        if net in new_nets:
            return new_nets[net]
        instance, pin = patched.drivers[net]
        cell, connections = patched.instances[instance]
        if function_of(cell) == "BUF":
            (input_net,) = [n for p, n in connections.items() if lef_pins[cell][p] != "OUTPUT"]
            new_nets[net] = resolve(input_net)
            return new_nets[net]
        name = args.prefix + instance.strip("_").replace("$", "_")
        if instance not in created:
            created[instance] = {"name": name, "cell": cell, "inputs": {}, "outputs": {}}
            for input_pin, input_net in connections.items():
                if lef_pins[cell][input_pin] != "OUTPUT":
                    created[instance]["inputs"][input_pin] = None
            for input_pin, input_net in connections.items():
                if lef_pins[cell][input_pin] != "OUTPUT":
                    created[instance]["inputs"][input_pin] = resolve(input_net)
        counter[0] += 1
        output_net = f"{args.prefix}net_{counter[0]}"
        created[instance]["outputs"][pin] = output_net
        new_nets[net] = output_net
        return output_net

    sys.setrecursionlimit(100000)
    for instance, pin, net, routed_net in changed:
        target = resolve(net)
        connect.append({"instance": instance, "pin": pin, "from": routed_net, "to": target})

    # sweep the routed gates left without loads
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    output_ports = set(routed.outputs)
    for item in connect:
        if item["instance"] == "":
            raise SystemExit(f"netlist_patch: output port {item['pin']} changes; ports are frozen")
        load_count[item["from"]] = load_count.get(item["from"], 0) - 1
    for cone in created.values():
        for net in cone["inputs"].values():
            load_count[net] = load_count.get(net, 0) + 1
    removed = []
    queue = [item["from"] for item in connect]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in output_ports:
            continue
        instance, _ = routed.drivers.get(net, ("", None))
        if instance == "" or instance in removed:
            continue
        cell, connections = routed.instances[instance]
        if SEQUENTIAL.match(cell):
            continue
        outputs = [n for p, n in connections.items() if lef_pins[cell][p] == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 or n in output_ports for n in outputs):
            continue
        removed.append(instance)
        for pin, input_net in connections.items():
            if lef_pins[cell][pin] != "OUTPUT":
                load_count[input_net] -= 1
                queue.append(input_net)

    # nets whose pins change
    touched = set(item["from"] for item in connect)
    touched |= set(item["to"] for item in connect)
    for cone in created.values():
        touched |= set(cone["inputs"].values()) | set(cone["outputs"].values())
    for instance in removed:
        touched |= set(routed.instances[instance][1].values())
    registers = sorted(set(item["instance"] for item in connect))

    # places: each new cell at the mean of the cells it connects to
    places = read_places(args.def_file)
    anchors = collections.defaultdict(list)
    net_cells = collections.defaultdict(set)
    for instance, cone in created.items():
        for net in list(cone["inputs"].values()) + list(cone["outputs"].values()):
            net_cells[net].add(cone["name"])
    for net, cells in net_cells.items():
        fixed = []
        driver = routed.drivers.get(net)
        if driver and driver[0] in places:
            fixed.append(places[driver[0]])
        for load, _ in routed.loads.get(net, []):
            if load in places and load not in removed:
                fixed.append(places[load])
        for cell in cells:
            anchors[cell].extend(fixed)
    for item in connect:
        for cell in net_cells.get(item["to"], ()):
            anchors[cell].append(places[item["instance"]])
    neighbours = collections.defaultdict(set)
    for net, cells in net_cells.items():
        for cell in cells:
            neighbours[cell] |= cells - {cell}
    names = [cone["name"] for cone in created.values()]
    centre = (sum(x for x, _ in places.values()) / len(places), sum(y for _, y in places.values()) / len(places))
    place = {name: centre for name in names}
    for name in names:
        if anchors[name]:
            place[name] = mean(anchors[name])
    for _ in range(50):
        for name in names:
            points = anchors[name] + [place[other] for other in neighbours[name]]
            if points:
                place[name] = mean(points)

    # outputs
    os.makedirs(args.out, exist_ok=True)
    cells = sorted(created.values(), key=lambda c: c["name"])
    patch = {
        "changed_points": len(connect),
        "changed_registers": registers,
        "created": cells,
        "connect": connect,
        "removed": sorted(removed),
        "touched_nets": sorted(touched),
    }
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)

    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# Generated by eco/netlist_patch.py from the routed netlist and the patched synthesis\n\n")
        handle.write("set eco_cells {\n")
        for cone in cells:
            x, y = place[cone["name"]]
            handle.write(f"    {{{cone['name']} {cone['cell']} {int(x)} {int(y)}}}\n")
        handle.write("}\n\nset eco_nets {\n")
        for net in sorted(set(n for cone in cells for n in cone["outputs"].values())):
            handle.write(f"    {net}\n")
        handle.write("}\n\n# instance, pin and net of each new connection\nset eco_pins {\n")
        for cone in cells:
            for pin, net in sorted(list(cone["inputs"].items()) + list(cone["outputs"].items())):
                handle.write(f"    {{{cone['name']} {pin} {tcl_word(net)}}}\n")
        for item in connect:
            handle.write(f"    {{{tcl_word(item['instance'])} {item['pin']} {tcl_word(item['to'])}}}\n")
        handle.write("}\n\nset eco_removed {\n")
        for instance in sorted(removed):
            handle.write(f"    {tcl_word(instance)}\n")
        handle.write("}\n\nset eco_touched_nets {\n")
        for net in sorted(touched):
            handle.write(f"    {tcl_word(net)}\n")
        handle.write("}\n")

    figures = [
        ("changed registers", len(registers)),
        ("cells added", len(cells)),
        ("cells removed", len(removed)),
        ("cells resized", 0),
        ("cells moved", 0),
        ("nets rerouted", len(touched)),
    ]
    with open(os.path.join(args.out, "estimate.rpt"), "w") as handle:
        for name, value in figures:
            handle.write(f"{name:<20} {value}\n")
        handle.write("\nadded by cell\n")
        for cell, count in collections.Counter(c["cell"] for c in cells).most_common():
            handle.write(f"    {cell:<28} {count}\n")
    for name, value in figures:
        print(f"{name:<20} {value}")

    if args.except_toml:
        with open(args.except_toml, "w") as handle:
            handle.write("# " + "=" * 77 + "\n")
            handle.write(f"# {os.path.basename(args.except_toml)} -- cells that ECO 1 removes\n")
            handle.write("# " + "=" * 77 + "\n")
            handle.write("# Generated by eco/netlist_patch.py (make eco-except). The gates of the\n")
            handle.write("# old bounds cones drive nothing once the changed registers take the new\n")
            handle.write("# cones, so the ECO removes them.\n\n")
            handle.write("[frozen]\nexcept = [\n")
            for instance in sorted(removed):
                handle.write(f'    "{instance}",\n')
            handle.write("]\n")


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def tcl_word(text):
    return "{" + text + "}"


def read_places(path):
    """Lower-left corner of every placed component of a DEF, in database units."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"netlist_patch: no placed component in {path}")
    return places


if __name__ == "__main__":
    main()
