#!/usr/bin/env python3
# =============================================================================
# delay_cells.py -- delay and hold cells by class and binding check
# =============================================================================

import argparse
import collections
import re
import sys

CLASSES = ("scan input", "SRAM address", "SRAM data", "control and enable",
           "reset tree", "ports", "register to register", "no hold path")

SRAM_INSTANCE = re.compile(r"u_sram/")
RESET_START   = re.compile(r"^(rst_n|u_reset_sync\.core_reset_n_q)")
INSERTER      = re.compile(r"^([a-z_]+?)_?\d*$")


def endpoint_class(start, end):
    if end == "-":
        return "no hold path"
    pin = end.rsplit("/", 1)[-1] if "/" in end else ""
    if pin == "SI":
        return "scan input"
    if SRAM_INSTANCE.search(end):
        if pin.startswith("addr_in"):
            return "SRAM address"
        if pin.startswith("wd_in"):
            return "SRAM data"
        return "control and enable"
    if pin in ("ENA", "SE"):
        return "control and enable"
    if RESET_START.match(start):
        return "reset tree"
    if "/" not in end or "/" not in start:
        return "ports"
    return "register to register"


def inserter(name):
    match = INSERTER.match(name.split(".")[-1])
    return match.group(1) if match else "other"


# -----------------------------------------------------------------------------
# Read the tables of every mode and corner
# -----------------------------------------------------------------------------
def read_tables(files):
    cells = {}
    checks = []
    for path in files:
        seen = 0
        with open(path) as table:
            for line in table:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 7:
                    raise RuntimeError(f"{path}: unparsed line: {line.strip()}")
                name, master, mode, corner, slack, start, end = fields
                check = f"{mode} {corner}"
                if check not in checks:
                    checks.append(check)
                cell = cells.setdefault(name, {"master": master, "paths": {}})
                cell["paths"][check] = (None if slack == "none" else float(slack), start, end)
                seen += 1
        if seen == 0:
            raise RuntimeError(f"{path}: no cells")
    return cells, checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    try:
        cells, checks = read_tables(args.tables)
    except (OSError, RuntimeError) as error:
        print(f"delay cells: {error}", file=sys.stderr)
        return 1

    by_class = collections.Counter()
    by_binding = collections.Counter()
    by_class_binding = collections.Counter()
    by_inserter = collections.Counter()
    by_inserter_class = collections.Counter()
    by_master = collections.Counter()
    slack_spare = collections.Counter()
    for name, cell in cells.items():
        timed = [(path[0], check, path) for check, path in cell["paths"].items() if path[0] is not None]
        if timed:
            slack, binding, path = min(timed, key=lambda item: item[0])
            # Equal slack in both modes at one corner: the shared path binds
            corner = binding.split()[1]
            tied = {check.split()[0] for value, check, _ in timed
                    if check.split()[1] == corner and value - slack < 0.5}
            if len(tied) > 1:
                binding = f"both {corner}"
            kind = endpoint_class(path[1], path[2])
            if slack > 50.0:
                slack_spare[kind] += 1
        else:
            binding, kind = "none", "no hold path"
        by_class[kind] += 1
        by_binding[binding] += 1
        by_class_binding[(kind, binding)] += 1
        by_inserter[inserter(name)] += 1
        by_inserter_class[(inserter(name), kind)] += 1
        by_master[cell["master"]] += 1

    columns = checks + [f"both {corner}" for corner in dict.fromkeys(check.split()[1] for check in checks)] + ["none"]
    columns = [column for column in columns if by_binding[column] or column in checks]
    print(f"delay and hold cells: {len(cells)}")
    print()
    print("by endpoint class and the mode and corner with the least hold slack")
    print(f"{'class':22s}" + "".join(f"{column:>11s}" for column in columns) + f"{'total':>9s}{'over 50ps':>11s}")
    for kind in CLASSES:
        if by_class[kind] == 0:
            continue
        row = "".join(f"{by_class_binding[(kind, column)]:11d}" for column in columns)
        print(f"{kind:22s}{row}{by_class[kind]:9d}{slack_spare[kind]:11d}")
    print(f"{'total':22s}" + "".join(f"{by_binding[column]:11d}" for column in columns) + f"{len(cells):9d}"
          + f"{sum(slack_spare.values()):11d}")
    print()
    print("by the repair that inserted them (instance name) and endpoint class")
    kinds = [kind for kind in CLASSES if by_class[kind]]
    print(f"{'repair':12s}" + "".join(f"{kind.split()[0]:>10s}" for kind in kinds) + f"{'total':>9s}")
    for name, count in by_inserter.most_common():
        row = "".join(f"{by_inserter_class[(name, kind)]:10d}" for kind in kinds)
        print(f"{name:12s}{row}{count:9d}")
    print()
    print("by master")
    for name, count in sorted(by_master.items()):
        print(f"  {name:24s}{count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
