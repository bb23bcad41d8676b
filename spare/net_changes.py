#!/usr/bin/env python3
# =============================================================================
# net_changes.py -- nets whose connections or wiring differ between two DEFs
# =============================================================================
# The flow's own reading of what a stage on a routed layout changed: each
# net of the NETS section is compared by its pins and its routing
# statements. Prints the counts and the first names of each kind; fails on
# a DEF without a NETS section.

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    in_nets = False
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"net_changes: unparsed net statement in {path}: {text[:80]}")
                name = match.group(1)
                split = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
                pins = " ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", split[0])))
                wiring = split[1] if len(split) > 1 else ""
                nets[name] = (pins, wiring)
                statement = []
    if not in_nets:
        raise SystemExit(f"net_changes: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the stage")
    parser.add_argument("--final", required=True, help="DEF after the stage")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the stage's own nets")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = sorted(n for n in set(start) & set(final) if start[n][0] != final[n][0])
    rerouted = sorted(n for n in set(start) & set(final) if start[n][0] == final[n][0] and start[n][1] != final[n][1])
    own = [n for n in added if n.startswith(args.prefix)]
    print(f"nets in the start layout: {len(start)}, in the final layout: {len(final)}")
    print(f"added: {len(added)} ({len(own)} named {args.prefix}*) {added[:4]}")
    print(f"removed: {len(removed)} {removed[:4]}")
    print(f"pins changed: {len(rewired)} {rewired[:4]}")
    print(f"wiring changed, pins equal: {len(rerouted)} {rerouted[:8]}")
    print(f"nets added or changed: {len(added) + len(rewired) + len(rerouted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
