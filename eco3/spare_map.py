#!/usr/bin/env python3
# =============================================================================
# spare_map.py -- ECO 3 mapped onto the spare cells of release 1.2
# =============================================================================
# Each check unit's invalid term grows from ~row[120] to
# ~row[120] | row[121] | ... | row[126]. The registers give QN alone, so
# with qK the QN of row bit K the new term is
#
#   invalid = BUF(NAND(NOR(NAND(q121, q122), NAND(q123, q124)),
#                      NOR(NAND(q125, q126), q120)))
#
# six two-input gates and a buffer a unit. The loads of q120 that decide
# the status (all but the parity tree and the scan chain) move to the new
# term, whose polarity is that of q120. The buffer drives the old route of
# q120 to those loads, which a NAND2x1 spare drove to 340 ps of slew at the
# slow corner, over the 320 ps limit.

import argparse
import collections
import csv
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import netlist_patch  # noqa: E402

PORTS = range(4)
REGISTER = "g_check[{port}].u_check.check_row[{bit}]$_DFF_P_"
PARITY_FUNCTIONS = {"XOR2", "XNOR2", "FA", "HA", "MAJ", "MAJI"}

# Roles of one unit: name, kind, inputs (register bits or roles), output net
ROLES = (
    ("reserved_121_122", "nand", (121, 122)),
    ("reserved_123_124", "nand", (123, 124)),
    ("reserved_125_126", "nand", (125, 126)),
    ("clear_121_124",    "nor",  ("reserved_121_122", "reserved_123_124")),
    ("valid_125_126",    "nor",  ("reserved_125_126", 120)),
    ("invalid_term",     "nand", ("clear_121_124", "valid_125_126")),
    ("invalid",          "buf",  ("invalid_term",)),
)

# Spares that can serve a role, with the pins of its two inputs and the
# pins left on the tie net. A complex gate with the tied inputs low is a
# NAND2: AOI21 ~(A1 A2 | 0), OAI21 ~((A1 | 0) B), AOI22 ~(A1 A2 | 0 0).
FORMS = {
    "nand": {"NAND2": (("A", "B"), ()), "AOI21": (("A1", "A2"), ("B",)),
             "OAI21": (("A1", "B"), ("A2",)), "AOI22": (("A1", "A2"), ("B1", "B2"))},
    "nor":  {"NOR2": (("A", "B"), ())},
    "buf":  {"BUF": (("A",), ())},
}
# The last gate takes a plain NAND2, ahead of the buffer
PLAIN = {"invalid_term": "NAND2"}


def base_function(cell):
    return netlist_patch.function_of(cell)


def net_name(port, role):
    return f"eco3_p{port}_{role}"


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def read_places(def_path, sizes):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                places[name] = (x + width / 2, y + height / 2)
    return places


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# -----------------------------------------------------------------------------
# Units of the 1.2 netlist
# -----------------------------------------------------------------------------
def read_units(netlist, places):
    units = []
    for port in PORTS:
        qn = {}
        for bit in range(120, 127):
            name = REGISTER.format(port=port, bit=bit)
            if name not in netlist.instances:
                raise SystemExit(f"spare_map: register {name} is not in the netlist")
            cell, pins = netlist.instances[name]
            if "QN" not in pins:
                raise SystemExit(f"spare_map: {name} ({cell}) has no QN")
            qn[bit] = pins["QN"]

        # q120's loads: the parity tree and the scan chain stay, every other
        # load decides the status and moves. No reserved bit may have a load
        # outside the parity tree and the chain in 1.2.
        kept, moved = collections.defaultdict(list), []
        for bit, net in qn.items():
            for inst, pin in netlist.loads[net]:
                function = base_function(netlist.instances[inst][0])
                if pin == "SI" or function in PARITY_FUNCTIONS:
                    kept[bit].append((inst, pin))
                elif bit == 120:
                    moved.append((inst, pin))
                else:
                    raise SystemExit(f"spare_map: row bit {bit} of port {port} drives {inst}/{pin} ({function}), "
                                     f"outside the parity tree")
        if not moved:
            raise SystemExit(f"spare_map: row bit 120 of port {port} has no status load")
        for inst, _ in moved:
            if inst not in places:
                raise SystemExit(f"spare_map: no place for {inst}")
        registers = {bit: places[REGISTER.format(port=port, bit=bit)] for bit in qn}
        units.append({"port": port, "qn": qn, "kept": kept, "moved": moved, "registers": registers})
    return units


# -----------------------------------------------------------------------------
# Wire cost of a mapping
# -----------------------------------------------------------------------------
def unit_nets(unit, cells, places):
    """Pin points of every net of one unit, given the spare cell of each role."""
    nets = collections.defaultdict(list)
    for bit, net in unit["qn"].items():
        nets[net].append(unit["registers"][bit])
        nets[net].extend(places[inst] for inst, _ in unit["kept"][bit])
    for role, _, inputs in ROLES:
        point = places[cells[role]]
        nets[net_name(unit["port"], role)].append(point)
        for source in inputs:
            key = unit["qn"][source] if isinstance(source, int) else net_name(unit["port"], source)
            nets[key].append(point)
    nets[net_name(unit["port"], "invalid")].extend(places[inst] for inst, _ in unit["moved"])
    return nets


def group_of(inst):
    return re.match(r"spare_(g\d+)_", inst).group(1)


def cost(units, mapping, places):
    """Wire of every net that the change touches. The buffer must stand in
    the group of the gate that it follows, so that the gate's output stays
    short and the buffer drives the long route."""
    total = 0.0
    for unit in units:
        cells = mapping[unit["port"]]
        if group_of(cells["invalid"]) != group_of(cells["invalid_term"]):
            return float("inf")
        total += sum(hpwl(points) for points in unit_nets(unit, cells, places).values())
    return total


def fits(role, kind, function):
    if role in PLAIN:
        return function == PLAIN[role]
    return function in FORMS[kind]


def best_in_group(unit, group_cells, places):
    """Cheapest assignment of one unit's roles to the free cells of one group."""
    best = None
    names = [role for role, _, _ in ROLES]
    options = []
    for role, kind, _ in ROLES:
        options.append([inst for inst, function in group_cells if fits(role, kind, function)])
    for choice in itertools.product(*options):
        if len(set(choice)) < len(choice):
            continue
        cells = dict(zip(names, choice))
        value = cost([unit], {unit["port"]: cells}, places)
        if value == float("inf"):
            continue
        if best is None or value < best[0]:
            best = (value, cells)
    return best


def improve(units, mapping, spares, places):
    """Moves of single roles to free cells and swaps of like roles, while the wire cost falls."""
    kinds = {role: kind for role, kind, _ in ROLES}
    current = cost(units, mapping, places)
    changed = True
    while changed:
        changed = False
        used = {inst for cells in mapping.values() for inst in cells.values()}
        for port in sorted(mapping):
            for role in sorted(mapping[port]):
                for inst, (function, _) in sorted(spares.items()):
                    if inst in used or not fits(role, kinds[role], function):
                        continue
                    trial = {p: dict(c) for p, c in mapping.items()}
                    trial[port][role] = inst
                    value = cost(units, trial, places)
                    if value < current - 1e-6:
                        mapping, current, changed = trial, value, True
                        used = {i for cells in mapping.values() for i in cells.values()}
        for (port_a, role_a), (port_b, role_b) in itertools.combinations(
                [(p, r) for p in sorted(mapping) for r in sorted(mapping[p])], 2):
            inst_a, inst_b = mapping[port_a][role_a], mapping[port_b][role_b]
            if not (fits(role_a, kinds[role_a], spares[inst_b][0]) and fits(role_b, kinds[role_b], spares[inst_a][0])):
                continue
            trial = {p: dict(c) for p, c in mapping.items()}
            trial[port_a][role_a], trial[port_b][role_b] = inst_b, inst_a
            value = cost(units, trial, places)
            if value < current - 1e-6:
                mapping, current, changed = trial, value, True
    return mapping, current


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(x) for x in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Maps ECO 3 onto the spare cells of release 1.2.")
    parser.add_argument("--netlist", required=True, help="routed 1.2 netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed 1.2 DEF")
    parser.add_argument("--spares", required=True, help="spare table of release 1.2")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, default=8, help="nearest groups to search")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_pins = netlist_patch.read_lef_pins(args.lef)
    netlist = netlist_patch.Netlist(args.netlist, lef_pins)
    places = read_places(args.def_path, read_sizes(args.lef))
    units = read_units(netlist, places)

    # Spares of release 1.2: every input on its group's tie net, output open
    spares, groups, tie_net = {}, collections.defaultdict(list), {}
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            inst = row["instance"]
            if inst not in netlist.instances:
                raise SystemExit(f"spare_map: spare {inst} is not in the netlist")
            cell, pins = netlist.instances[inst]
            if inst.endswith("_tie0"):
                tie_net[row["group"]] = pins["L"]
                continue
            function = base_function(cell)
            spares[inst] = (function, row["group"])
            groups[row["group"]].append((inst, function))
    for inst, (function, group) in spares.items():
        for pin, net in netlist.instances[inst][1].items():
            direction = lef_pins[netlist.instances[inst][0]][pin]
            if direction == "INPUT" and net != tie_net[group]:
                raise SystemExit(f"spare_map: {inst}/{pin} is on {net}, not on its tie net")
            if direction == "OUTPUT" and netlist.loads.get(net):
                raise SystemExit(f"spare_map: {inst}/{pin} drives {net}, which has loads")

    # Candidate groups: the nearest to the reserved-bit registers
    points = [p for unit in units for p in unit["registers"].values()]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    tie_place = {group: places[f"spare_{group}_tie0"] for group in groups}
    distance = {g: abs(tie_place[g][0] - centre[0]) + abs(tie_place[g][1] - centre[1]) for g in groups}
    candidates = sorted(groups, key=lambda g: (distance[g], g))[:args.groups]

    # One group a unit first, the cheapest set of distinct groups; then
    # single roles may move to any free spare of the candidate groups.
    table = {}
    for unit in units:
        for group in candidates:
            table[unit["port"], group] = best_in_group(unit, groups[group], places)
    best = None
    for chosen in itertools.permutations(candidates, len(units)):
        if any(table[unit["port"], group] is None for unit, group in zip(units, chosen)):
            continue
        value = sum(table[unit["port"], group][0] for unit, group in zip(units, chosen))
        if best is None or value < best[0]:
            best = (value, chosen)
    if best is None:
        raise SystemExit("spare_map: no set of candidate groups holds the four units")
    mapping = {unit["port"]: dict(table[unit["port"], group][1]) for unit, group in zip(units, best[1])}
    first_cost = best[0]
    candidate_spares = {inst: spares[inst] for group in candidates for inst, _ in groups[group]}
    mapping, final_cost = improve(units, mapping, candidate_spares, places)

    # Connections: every spare pin that the change takes, the tied pins that
    # stay, and the moved loads
    connections, roles_table, changed_nets, new_nets = [], [], set(), []
    kinds = {role: (kind, inputs) for role, kind, inputs in ROLES}
    for unit in units:
        port = unit["port"]
        for role, _, inputs in ROLES:
            inst = mapping[port][role]
            function, group = spares[inst]
            live, tied = FORMS[kinds[role][0]][function]
            sources = [unit["qn"][s] if isinstance(s, int) else net_name(port, s) for s in inputs]
            for pin, net in zip(live, sources):
                connections.append((inst, pin, net))
                changed_nets.add(net)
            output = net_name(port, role)
            connections.append((inst, "Y", output))
            new_nets.append(output)
            changed_nets.add(output)
            changed_nets.add(tie_net[group])
            roles_table.append((inst, netlist.instances[inst][0], group, port, role, function,
                                " ".join(f"{p}={n}" for p, n in zip(live, sources)),
                                " ".join(tied), output))
    moves = []
    for unit in units:
        for inst, pin in unit["moved"]:
            moves.append((inst, pin, unit["qn"][120], net_name(unit["port"], "invalid")))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# Generated by eco3/spare_map.py: ECO 3 on the spare cells of release 1.2\n")
        handle.write(f"set eco3_new_nets {{{' '.join(new_nets)}}}\n")
        handle.write(f"set eco3_connections {tcl_list(connections)}\n")
        handle.write(f"set eco3_moves {tcl_list(moves)}\n")
        handle.write(f"set eco3_changed_nets {{{' '.join(sorted(changed_nets))}}}\n")
        handle.write(f"set eco3_spares {{{' '.join(sorted({row[0] for row in roles_table}))}}}\n")
    # The spare table of release 1.3: every spare of 1.2, free or the net of
    # ECO 3 that it drives
    drives = {row[0]: row[8] for row in roles_table}
    with open(args.spares) as handle, open(os.path.join(args.out, "spares.csv"), "w") as out_handle:
        reader = csv.DictReader(handle)
        writer = csv.writer(out_handle)
        writer.writerow(reader.fieldnames + ["use"])
        for row in reader:
            use = "tie" if row["instance"].endswith("_tie0") else drives.get(row["instance"], "free")
            writer.writerow([row[field] for field in reader.fieldnames] + [use])
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(changed_nets)) + "\n")
    with open(os.path.join(args.out, "used_spares.csv"), "w") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "group", "port", "role", "as", "inputs", "tied", "output"])
        writer.writerows(roles_table)

    # Estimate
    lines = ["ECO 3 on the spare cells of release 1.2 (generated by eco3/spare_map.py)", ""]
    lines.append(f"reserved-bit registers, centre ({centre[0]:.1f}, {centre[1]:.1f}) um")
    lines.append("candidate groups (Manhattan distance of the tie cell from the centre): "
                 + ", ".join(f"{g} {distance[g]:.1f}" for g in candidates))
    lines.append(f"wire estimate (HPWL of every net the change touches): one group a unit {first_cost:.1f} um, "
                 f"after moves {final_cost:.1f} um")
    lines.append("")
    lines.append(f"{'port':<5} {'role':<18} {'spare':<16} {'group':<6} {'as':<6} {'from centre um':>14}")
    for row in roles_table:
        inst = row[0]
        x, y = places[inst]
        lines.append(f"{row[3]:<5} {row[4]:<18} {inst:<16} {row[2]:<6} {row[5]:<6} "
                     f"{abs(x - centre[0]) + abs(y - centre[1]):>14.1f}")
    lines.append("")
    lines.append("status loads moved from row bit 120 to the new term:")
    for inst, pin, old, new in moves:
        x, y = places[inst]
        lines.append(f"  {inst}/{pin} ({x:.1f}, {y:.1f}) {old} -> {new}")
    used_groups = sorted({row[2] for row in roles_table})
    lines.append("")
    lines.append(f"spares used: {len(roles_table)} in groups {', '.join(used_groups)}; cells added 0")
    lines.append(f"nets whose wiring changes: {len(changed_nets)} "
                 f"({len(new_nets)} new, {sum(len(u['qn']) for u in units)} register outputs, "
                 f"{len(used_groups)} tie nets)")
    for unit in units:
        nets = unit_nets(unit, mapping[unit["port"]], places)
        lines.append(f"port {unit['port']}: invalid net {hpwl(nets[net_name(unit['port'], 'invalid')]):.1f} um HPWL, "
                     f"unit total {sum(hpwl(p) for p in nets.values()):.1f} um")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "estimate.rpt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
