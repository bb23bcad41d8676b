#!/usr/bin/env python3
# =============================================================================
# spare_plan.py -- spare-cell groups for metal-only changes of release 1.2
# =============================================================================
# Counts the cell functions of the 1.1 netlist in the fan-in cones of the
# registers that a small fix most likely touches, and places the spare
# groups over the routed 1.1 layout: a regular grid, finer in the centre
# zone, with each point outside the macros and their halos moved to the
# nearest row site, and groups added at the worst-served cell until every
# standard cell lies within the stated reach of a group. Writes the group
# table, a Tcl plan for the placement stage and a report of both.

import argparse
import collections
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist_patch import Netlist, SEQUENTIAL, function_of, read_lef_pins  # noqa: E402

# Units that a small fix most likely touches, by register name
UNITS = [
    ("check and relocation", r"^g_check\[\d\]\.(u_check\.|u_stage2\.(lookup|read)_(relocated|bank|valid))"),
    ("status and priority", r"^g_check\[\d\]\.u_stage2\.((lookup|read)_(code|decided)|u_stage2_queue\.head_data\[([0-9]|1[01])\])"
                            r"|^g_back\[\d\]\.u_back\.rsp_status"),
    ("ordering-buffer control", r"^g_back\[\d\]\.u_back\.(tag_pointer|result_pointer|read_pointer|result_valid|valid_q"
                                r"|slot_return)|^g_front\[\d\]\.u_front\.slots_used"),
    ("AHB register decode", r"^u_ahb_slave\.(?!g_stage)"),
    ("crossbar arbitration", r"^u_(desc|page)_crossbar\.g_bank\[\d\]\.u_arbiter\."),
]

# Contents of one group: cell, count. Low threshold (LVT), as the logic
# around it; see the plan in the floorplan description.
GROUP = [
    ("INVx2_ASAP7_75t_L", 2),
    ("BUFx4f_ASAP7_75t_L", 1),
    ("NAND2x1_ASAP7_75t_L", 2),
    ("NOR2x1_ASAP7_75t_L", 2),
    ("AOI21x1_ASAP7_75t_L", 1),
    ("OAI21x1_ASAP7_75t_L", 1),
    ("AOI22x1_ASAP7_75t_L", 1),
    ("XOR2x1_ASAP7_75t_L", 1),
    ("DFFHQNx1_ASAP7_75t_L", 1),
]
TIE = "TIELOx1_ASAP7_75t_L"

# The centre zone: the centre column of the check units and stage-2 queues
# between the descriptor and page banks, and the mid channel of the
# crossbars, where ECO 1's cones were placed (lx, ly, ux, uy in um)
CENTRE_ZONE = ["100,0,140,187", "58,84,200,102"]

UNITS_PER_UM = 1000
MACRO_HALO = 2.0
ROW_MARGIN = 1.0      # um from a row's end and beyond a halo, room for a group


# -----------------------------------------------------------------------------
# Cone counts
# -----------------------------------------------------------------------------
def cone_counts(netlist, lef_pins):
    """Cells of each unit's register fan-in cones, by function and by cell."""
    results = []
    everything = set()
    for unit, pattern in UNITS:
        regex = re.compile(pattern)
        registers = [name for name, (cell, _) in netlist.instances.items()
                     if SEQUENTIAL.match(cell) and regex.search(name)]
        if not registers:
            raise SystemExit(f"spare_plan: no register of unit '{unit}' matches {pattern}")
        cone = set()
        stack = []
        for name in registers:
            cell, connections = netlist.instances[name]
            stack.extend(net for pin, net in connections.items() if lef_pins[cell][pin] != "OUTPUT"
                         and pin not in ("CLK", "SI", "SE"))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, _ = netlist.drivers.get(net, (None, None))
            if not instance:
                continue
            cell, connections = netlist.instances[instance]
            if SEQUENTIAL.match(cell) or function_of(cell) in ("TIEHI", "TIELO"):
                continue
            cone.add(instance)
            stack.extend(n for p, n in connections.items() if lef_pins[cell][p] != "OUTPUT")
        everything |= cone
        results.append((unit, len(registers), cone))
    return results, everything


def family(function):
    """Family of a function for the group table."""
    if function in ("INV", "BUF"):
        return "inverter, buffer"
    if re.match(r"^NAND\d", function) or re.match(r"^NOR\d", function):
        return "NAND, NOR"
    if re.match(r"^(AND|OR)\d", function):
        return "AND, OR"
    if re.match(r"^(AOI|OAI)\d+", function):
        return "AOI, OAI"
    if re.match(r"^(AO|OA)\d+", function):
        return "AO, OA"
    if re.match(r"^X(N)?OR", function):
        return "XOR, XNOR"
    if re.match(r"^(MAJ|FA|HA)", function):
        return "majority, adders"
    return "other"


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def read_def(path, sizes):
    """Die, rows, macros and standard cells of a DEF, in um."""
    die = None
    rows = []
    macros = []
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / UNITS_PER_UM for n in numbers[:4]]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / UNITS_PER_UM, y / UNITS_PER_UM, (x + count * step) / UNITS_PER_UM, words[5]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    continue
                name, master = match.group(1).replace("\\", ""), match.group(2)
                x, y = int(match.group(4)) / UNITS_PER_UM, int(match.group(5)) / UNITS_PER_UM
                if master.startswith(("fakeram",)):
                    width, height = sizes[master]
                    macros.append((x, y, x + width, y + height))
                elif not master.startswith(("FILLER", "TAPCELL")):
                    width, height = sizes[master]
                    cells.append((name, x + width / 2, y + height / 2))
    if die is None or not rows or not macros or not cells:
        raise SystemExit(f"spare_plan: {path} lacks a die, rows, macros or cells")
    return die, rows, macros, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def inside_halo(x, y, macros, margin):
    for lx, ly, ux, uy in macros:
        if lx - margin < x < ux + margin and ly - margin < y < uy + margin:
            return True
    return False


class Cover:
    """Manhattan distance from every cell to its nearest group."""

    def __init__(self, cells):
        self.x = numpy.array([c[1] for c in cells])
        self.y = numpy.array([c[2] for c in cells])
        self.distance = numpy.full(len(cells), numpy.inf)

    def add(self, gx, gy):
        self.distance = numpy.minimum(self.distance, numpy.abs(self.x - gx) + numpy.abs(self.y - gy))


def snap_to_rows(x, y, rows, macros, margin):
    """Nearest point on a row, outside every macro and its halo."""
    best = None
    for lx, ly, ux, uy_orient in [(r[0], r[1], r[2], r[3]) for r in rows]:
        cy = ly + 0.135
        cx = min(max(x, lx + margin), ux - margin)
        if cx < lx or cx > ux:
            continue
        if inside_halo(cx, cy, macros, MACRO_HALO + margin / 2):
            continue
        distance = abs(cx - x) + abs(cy - y)
        if best is None or distance < best[0]:
            best = (distance, cx, cy)
    if best is None:
        raise SystemExit(f"spare_plan: no row site near ({x:.1f}, {y:.1f})")
    return best[1], best[2]


def in_zone(x, y, zones):
    return any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in zones)


def nearest(groups, x, y):
    return min(abs(gx - x) + abs(gy - y) for _, gx, gy in groups)


def plan_groups(die, rows, macros, cells, pitch, zone_pitch, zones, reach, zone_reach):
    """Grid points, snapped to rows, then groups added at the worst-served cells."""
    points = []
    core_lx = min(r[0] for r in rows)
    core_ux = max(r[2] for r in rows)
    core_ly = min(r[1] for r in rows)
    core_uy = max(r[1] for r in rows) + 0.27

    def grid(lx, ly, ux, uy, step):
        nx = max(1, math.ceil((ux - lx) / step))
        ny = max(1, math.ceil((uy - ly) / step))
        sx = (ux - lx) / nx
        sy = (uy - ly) / ny
        return [(lx + (i + 0.5) * sx, ly + (j + 0.5) * sy) for j in range(ny) for i in range(nx)]

    for x, y in grid(core_lx, core_ly, core_ux, core_uy, pitch):
        if not in_zone(x, y, zones):
            points.append((x, y))
    for lx, ly, ux, uy in zones:
        points.extend(grid(lx, ly, ux, uy, zone_pitch))

    groups = []
    moved = []
    for x, y in points:
        sx, sy = snap_to_rows(x, y, rows, macros, ROW_MARGIN)
        groups.append((None, sx, sy))
        moved.append(abs(sx - x) + abs(sy - y))

    # Groups at the worst-served cells until each cell is within its reach
    cover = Cover(cells)
    for _, gx, gy in groups:
        cover.add(gx, gy)
    limit = numpy.array([zone_reach if in_zone(x, y, zones) else reach for _, x, y in cells])
    added = 0
    while True:
        excess = cover.distance - limit
        worst = int(numpy.argmax(excess))
        if excess[worst] <= 0:
            break
        sx, sy = snap_to_rows(cover.x[worst], cover.y[worst], rows, macros, ROW_MARGIN)
        groups.append((None, sx, sy))
        cover.add(sx, sy)
        added += 1
        if added > 200:
            raise SystemExit(f"spare_plan: the reach cannot be met with 200 added groups, "
                             f"cell at ({cover.x[worst]:.1f}, {cover.y[worst]:.1f})")

    # Groups that snapping brought next to others: drop each one whose cells
    # all find another group within their reach, farthest-moved first
    distances = numpy.array([numpy.abs(cover.x - gx) + numpy.abs(cover.y - gy) for _, gx, gy in groups])
    keep = numpy.ones(len(groups), dtype=bool)
    for index in sorted(range(len(groups)), key=lambda i: -moved[i] if i < len(moved) else 0):
        keep[index] = False
        if (distances[keep].min(axis=0) > limit).any():
            keep[index] = True
    groups = [group for group, kept in zip(groups, keep) if kept]

    # Number from north-west to south-east, row by row of the grid
    groups.sort(key=lambda g: (-round(g[2] / 6.0), g[1]))
    return [(f"g{index:02d}", x, y) for index, (_, x, y) in enumerate(groups)], added


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the 1.1 netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed 1.1 DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, default=32.0, help="grid pitch outside the centre zone, um")
    parser.add_argument("--zone-pitch", type=float, default=16.0, help="grid pitch in the centre zone, um")
    parser.add_argument("--reach", type=float, default=32.0, help="Manhattan reach outside the centre zone, um")
    parser.add_argument("--zone-reach", type=float, default=16.0, help="Manhattan reach in the centre zone, um")
    parser.add_argument("--zone", action="append", default=None,
                        help="centre zone rectangle lx,ly,ux,uy in um; default the centre column and mid channel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lef_pins = read_lef_pins(args.lef)
    sizes = read_sizes(args.lef)
    for cell, _ in GROUP + [(TIE, 1)]:
        if cell not in sizes:
            raise SystemExit(f"spare_plan: no LEF for {cell}")
    zones = [tuple(float(v) for v in zone.split(",")) for zone in (args.zone or CENTRE_ZONE)]

    report = []

    # Cone counts
    netlist = Netlist(args.netlist, lef_pins)
    # Logic cells as the README counts them: delay and hold cells and the
    # clock tree aside
    logic = [name for name, (cell, _) in netlist.instances.items()
             if not cell.startswith(("TAPCELL", "FILLER", "HB", "ICG")) and not name.startswith("clk")]
    units, everything = cone_counts(netlist, lef_pins)
    report.append("Fan-in cones of the units a small fix most likely touches (1.1 netlist)")
    report.append(f"{'unit':<26} {'registers':>9} {'cone cells':>10}")
    for unit, registers, cone in units:
        report.append(f"{unit:<26} {registers:>9} {len(cone):>10}")
    report.append(f"{'all five, cells once':<26} {'':>9} {len(everything):>10}")
    report.append("")

    by_family = collections.Counter()
    by_function = collections.Counter()
    by_drive = collections.defaultdict(collections.Counter)
    by_vt = collections.Counter()
    for instance in everything:
        cell = netlist.instances[instance][0]
        function = function_of(cell)
        by_family[family(function)] += 1
        by_function[function] += 1
        drive = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)[len(re.sub(r"x(p?\d+)(p\d+)?(f|DC)?$", "",
                                                                    re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell))):]
        by_drive[family(function)][drive] += 1
        by_vt[re.search(r"_ASAP7_75t_(L|SL|R)$", cell).group(1)] += 1
    total = len(everything)
    report.append("Cone cells by family")
    report.append(f"{'family':<20} {'cells':>6} {'share':>6}  drives, most used first")
    for name, count in by_family.most_common():
        drives = ", ".join(f"{d} {n}" for d, n in by_drive[name].most_common(4))
        report.append(f"{name:<20} {count:>6} {100.0 * count / total:>5.1f}%  {drives}")
    report.append("")
    report.append("Cone cells by function, top 16: " + ", ".join(f"{f} {n}" for f, n in by_function.most_common(16)))
    report.append("Cone cells by threshold: " + ", ".join(f"{'SLVT' if v == 'SL' else v + 'VT'} {n}"
                                                      for v, n in by_vt.most_common()))
    report.append("")

    # Groups
    die, rows, macros, cells = read_def(args.def_file, sizes)
    groups, added = plan_groups(die, rows, macros, cells, args.pitch, args.zone_pitch, zones,
                                args.reach, args.zone_reach)
    per_group = sum(count for _, count in GROUP)
    spares = per_group * len(groups)
    cover = Cover(cells)
    for _, gx, gy in groups:
        cover.add(gx, gy)
    zone_cells = numpy.array([in_zone(x, y, zones) for _, x, y in cells])
    worst = float(cover.distance.max())
    worst_zone = float(cover.distance[zone_cells].max()) if zone_cells.any() else 0.0
    zone_groups = sum(1 for _, x, y in groups if in_zone(x, y, zones))
    report.append(f"Logic cells of the 1.1 netlist, delay cells, clock buffers and clock gates aside: {len(logic)}")
    report.append(f"Groups: {len(groups)} ({zone_groups} in the centre zone, {added} added for reach), "
                  f"{per_group} spares and 1 tie cell each")
    report.append(f"Spares: {spares} ({100.0 * spares / len(logic):.2f}% of the logic cells), tie cells: {len(groups)}")
    report.append(f"Standard cells: {len(cells)}; farthest from a group: {worst:.1f} um, "
                  f"in the centre zone: {worst_zone:.1f} um (Manhattan, cell centre to group point)")

    # Plan for the placement stage
    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write("# Generated by spare/spare_plan.py: spare groups of release 1.2\n")
        handle.write(f"set spare_tie_master {TIE}\n")
        handle.write("set spare_group_cells {\n")
        for cell, count in GROUP:
            handle.write(f"    {{{cell} {count}}}\n")
        handle.write("}\n")
        handle.write(f"set spare_reach {args.reach}\n")
        handle.write(f"set spare_zone_reach {args.zone_reach}\n")
        handle.write("set spare_zones {" + " ".join("{" + " ".join(f"{v:g}" for v in zone) + "}" for zone in zones) + "}\n")
        handle.write("set spare_groups {\n")
        for name, x, y in groups:
            handle.write(f"    {{{name} {x:.3f} {y:.3f}}}\n")
        handle.write("}\n")
    with open(os.path.join(args.out, "groups.csv"), "w") as handle:
        handle.write("group,x_um,y_um,zone\n")
        for name, x, y in groups:
            handle.write(f"{name},{x:.3f},{y:.3f},{'centre' if in_zone(x, y, zones) else 'outer'}\n")
    with open(os.path.join(args.out, "plan.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
