#!/usr/bin/env python3
# ===========================================================================
# latency_table.py -- latency per bank and port from the bench
# ===========================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

BANKS = re.compile(r"^\s*descriptor bank (D\d+)\s+(\d+)\s+(\d+)\s+page bank (P\d+)\s+(\d+)\s+(\d+)\s*$")
PORT = re.compile(r"^\s*port (\d+)\s+(\d+)\s+(\d+)\s*$")
EARLY = re.compile(r"^\s*decided before the page lookup\s+(\d+)\s+(\d+)\s*$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the latency run of the bench.")
    parser.add_argument("--log", required=True, help="log of the bench's latency run")
    parser.add_argument("--out", required=True, help="CSV file")
    args = parser.parse_args()

    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"latency table: {error}")
        return 1
    if "BENCH PASS" not in (line.strip() for line in lines):
        print(f"latency table: the run did not pass ({args.log})")
        return 1

    rows, figures = [], {}
    for line in lines:
        if match := BANKS.match(line):
            rows.append(("descriptor bank", match.group(1), match.group(2), match.group(3)))
            rows.append(("page bank", match.group(4), match.group(5), match.group(6)))
        elif match := PORT.match(line):
            rows.append(("port", match.group(1), match.group(2), match.group(3)))
        elif match := EARLY.match(line):
            rows.append(("decided before the page lookup", "", match.group(1), match.group(2)))
        elif match := FIGURE.match(line):
            figures[match.group(1)] = match.group(2)

    kinds = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("descriptor bank", "page bank", "port")}
    if min(kinds.values()) == 0 or "latency_cycles" not in figures:
        print(f"latency table: the log lacks banks, ports or the latency figure ({args.log})")
        return 1

    order = ("descriptor bank", "page bank", "port", "decided before the page lookup")
    rows.sort(key=lambda row: (order.index(row[0]), row[1]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "name", "min_cycles", "max_cycles"])
        writer.writerows(rows)
    print(f"latency table: {kinds['descriptor bank']} descriptor banks, {kinds['page bank']} page banks, "
          f"{kinds['port']} ports, latency {figures['latency_cycles']} cycles, "
          f"spread {figures.get('latency_spread_cycles', '?')}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
