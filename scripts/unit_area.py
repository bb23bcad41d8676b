#!/usr/bin/env python3
# =============================================================================
# unit_area.py -- standard-cell area per unit of a hierarchical netlist
# =============================================================================
"""Usage: unit_area.py NETLIST TOP LIBERTY...

Sums the Liberty area of the standard cells under each instance of the top
level, through every kept module below it, and prints one line per unit
group. The SRAM macros are left out.
"""

import gzip
import re
import sys
from collections import defaultdict

UNITS = [
    ("Front ends, four ports", r"^ctu_front"),
    ("Check units and stage-2 queues", r"^ctu_(check|stage2)"),
    ("Crossbars, arbiters and bank wrappers", r"^ctu_(bank_crossbar|return_crossbar|bank_arbiter|sram_desc)"),
    ("Page bank logic, eight banks", r"^ctu_page_bank"),
    ("Back ends, four ports", r"^ctu_back"),
    ("AHB slave and maintenance", r"^ctu_(ahb_slave|maint)"),
    ("Top level", r"."),
]


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_modules(path):
    modules = {}
    name = None
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"\nendmodule", text):
        match = re.search(r"^module\s+(\S+?)\s*\(", block, re.M)
        if not match:
            continue
        name = match.group(1)
        instances = []
        for inst in re.finditer(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\?\S+)[ \t]*\(", block[match.end():], re.M):
            master = inst.group(1)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            instances.append(master)
        modules[name] = instances
    return modules


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = read_areas(libraries)
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"unit_area: no module {top} in {netlist}")
    unknown = set()
    cache = {}

    def area_of(module):
        if module in cache:
            return cache[module]
        total = 0.0
        for master in modules[module]:
            if master in modules:
                total += area_of(master)
            elif master.startswith("fakeram"):
                continue
            elif master in areas:
                total += areas[master]
            else:
                unknown.add(master)
        cache[module] = total
        return total

    groups = defaultdict(float)
    for master in modules[top]:
        if master in modules:
            value = area_of(master)
        elif master in areas:
            value = areas[master]
        else:
            unknown.add(master)
            continue
        for label, pattern in UNITS:
            if re.search(pattern, master) and (label != "Top level" or master not in modules):
                groups[label] += value
                break
    unknown = {name for name in unknown if not name.startswith("fakeram")}
    if unknown:
        sys.exit("unit_area: cells without area: " + " ".join(sorted(unknown)[:10]))
    total = sum(groups.values())
    for label, _ in UNITS:
        print(f"{label:34s} {groups[label]:9.1f} {100 * groups[label] / total:5.1f}%")
    print(f"{'Sum':34s} {total:9.1f}")


if __name__ == "__main__":
    main()
