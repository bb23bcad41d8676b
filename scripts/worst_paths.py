#!/usr/bin/env python3
# =============================================================================
# worst_paths.py -- worst setup and hold path of each mode and corner
# =============================================================================
# Reads the path tables (timing/MODE/CORNER/sta.tsv) of a sign-off run's
# folder and prints, for each mode and corner, the least slack of the max
# and the min checks with the path's end and start. Fails on a folder
# without tables or a table without a slack line.

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, such as build/signoff/NAME")
    args = parser.parse_args()
    status = 0
    print("run\tmode\tcorner\tcheck\tslack_ps\tend\tstart")
    for run in args.runs:
        tables = sorted(pathlib.Path(run).glob("timing/*/*/sta.tsv"))
        if not tables:
            print(f"worst_paths: no path tables in {run}", file=sys.stderr)
            status = 1
        for table in tables:
            mode, corner = table.parent.parent.name, table.parent.name
            worst = {}
            for line in table.open():
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7:
                    continue
                kind = fields[1]
                slack = float(fields[4])
                if kind not in worst or slack < worst[kind][0]:
                    worst[kind] = (slack, fields[5], fields[6], fields[2])
            if not worst:
                print(f"worst_paths: no slack line in {table}", file=sys.stderr)
                status = 1
            for kind in ("max", "min"):
                if kind in worst:
                    slack, end, start, check = worst[kind]
                    print(f"{pathlib.Path(run).name}\t{mode}\t{corner}\t{check}\t{1000 * slack:.1f}\t{end}\t{start}")
    return status


if __name__ == "__main__":
    sys.exit(main())
