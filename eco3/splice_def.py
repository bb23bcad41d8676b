#!/usr/bin/env python3
# =============================================================================
# splice_def.py -- routed changed nets spliced into the patched DEF
# =============================================================================

import argparse
import re
import sys


def sections(lines, name):
    """Start and end line of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def statements(lines, start, end):
    """Statements of a section, each as (name, first line, last line)."""
    found, first = [], None
    for index in range(start + 1, end):
        if first is None and lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            found.append((lines[first].split()[1], first, index))
            first = None
    return found


def main():
    parser = argparse.ArgumentParser(description="Splices the routed changed nets into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF with the new connections, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--owners", help="nets that keep old pieces above M4, joined by sub-nets")
    parser.add_argument("--dropped", help="landings of kept pieces that the routing dropped (owner x y)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = open(args.nets).read().split()
    owners = [line.split()[0] for line in open(args.owners)] if args.owners else []
    dropped = {}
    for line in open(args.dropped) if args.dropped else []:
        owner, x, y = line.split()
        dropped.setdefault(owner, set()).add((int(x), int(y)))
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)

    start, end = sections(routed, "NETS")
    if start is None:
        raise SystemExit(f"splice_def: {args.routed} has no NETS section")
    routed_nets = {name: routed[a:b + 1] for name, a, b in statements(routed, start, end)}
    # An owner's new wiring is that of its sub-nets, added to its kept pieces
    subs = {owner: sorted(n for n in routed_nets if n.startswith(f"eco3_sub_{owner}_")) for owner in owners}
    for owner in owners:
        if not subs[owner]:
            raise SystemExit(f"splice_def: no sub-net of {owner} in the routed DEF")
    routed_names = [name for name in names if name not in owners] + [n for owner in owners for n in subs[owner]]
    missing = [name for name in routed_names if name not in routed_nets]
    if missing:
        raise SystemExit(f"splice_def: nets not in the routed DEF: {missing[:5]}")
    for name in routed_names:
        if not any(re.search(r"\+\s+ROUTED\b", line) for line in routed_nets[name]):
            raise SystemExit(f"splice_def: net {name} has no wiring in the routed DEF")

    # Vias that the router defined for the changed nets
    start_v, end_v = sections(routed, "VIAS")
    routed_vias = {name: routed[a:b + 1] for name, a, b in statements(routed, start_v, end_v)} if start_v else {}
    start_p, end_p = sections(patched, "VIAS")
    patched_vias = {name for name, _, _ in statements(patched, start_p, end_p)} if start_p else set()
    used = set()
    for name in routed_names:
        for line in routed_nets[name]:
            used.update(re.findall(r"\)\s+([A-Za-z]\w*)", line))
    new_vias = sorted(v for v in used if v in routed_vias and v not in patched_vias)

    out = []
    start_n, end_n = sections(patched, "NETS")
    spans = {name: (a, b) for name, a, b in statements(patched, start_n, end_n)}
    for name in names:
        if name not in spans:
            raise SystemExit(f"splice_def: net {name} is not in the patched DEF")
        wired = any(re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", line)
                    for line in patched[spans[name][0]:spans[name][1] + 1])
        if wired != (name in owners):
            raise SystemExit(f"splice_def: net {name} {'still has' if wired else 'lacks'} wiring in the patched DEF")
    replace = {spans[name][0]: name for name in names}
    skip = set()
    for name in names:
        skip.update(range(spans[name][0] + 1, spans[name][1] + 1))
    for index, line in enumerate(patched):
        if index in replace and replace[index] in owners:
            owner = replace[index]
            first, last = spans[owner]
            body = "".join(patched[first:last + 1]).rstrip().rstrip(";").rstrip()
            head, wiring = re.split(r"\+\s+ROUTED\s+", body, maxsplit=1)
            kept, removed = [], 0
            for element in re.split(r"\s+NEW\s+", wiring):
                match = re.fullmatch(r"M3\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA34", element.strip())
                if match and (int(match.group(1)), int(match.group(2))) in dropped.get(owner, ()):
                    removed += 1
                else:
                    kept.append(element.strip())
            if removed != len(dropped.get(owner, ())):
                raise SystemExit(f"splice_def: {removed} of the {len(dropped.get(owner, ()))} dropped landings "
                                 f"of {owner} found")
            body = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(kept)
            for sub in subs[owner]:
                wiring = "".join(routed_nets[sub]).rstrip().rstrip(";")
                wiring = wiring[re.search(r"\+\s+ROUTED\s", wiring).end():]
                body += "\n      NEW " + wiring.strip()
            out.append(body + " ;\n")
        elif index in replace:
            out.extend(routed_nets[replace[index]])
        elif index in skip:
            continue
        elif new_vias and index == start_p:
            count = int(line.split()[1]) + len(new_vias)
            out.append(f"VIAS {count} ;\n")
        elif new_vias and index == end_p:
            for via in new_vias:
                out.extend(routed_vias[via])
            out.append(line)
        else:
            out.append(line)
    if new_vias and start_p is None:
        raise SystemExit("splice_def: the patched DEF has no VIAS section for the router's new vias")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_def: {len(names)} nets spliced, {len(owners)} of them joined to their kept pieces by "
          f"{sum(len(v) for v in subs.values())} sub-nets, {len(new_vias)} new vias {new_vias[:4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
