#!/usr/bin/env python3
# =============================================================================
# power_split.py -- power by part of the design, from sign-off's power run
# =============================================================================
# Reads power/instances.tsv (instance, cell, internal, switching, leakage and
# total power in W) and report.json of each sign-off output folder given,
# and prints in mW: the clock tree (the tree's buffers, named clkbuf_*, and
# the clock gates), the registers, the combinational cells, the SRAMs (their
# Liberty power and sign-off's macro_power_mw, which adds the requirements'
# figure), and the leakage by threshold (LVT _L, SLVT _SL, RVT _R) and of the SRAMs. Fails on
# a folder without the table or the report, on a line it cannot read, and
# when the parts do not add up to sign-off's power_mw within 1%.

import argparse
import collections
import json
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|DLH)")
FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "srams"
    if cell.startswith("ICG") or instance.startswith("clkbuf_") or "clkbuf_" in instance:
        return "clock_tree"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def read_run(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            sys.exit(f"power_split: no {path}")
    parts = collections.Counter()
    leakage = collections.Counter()
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unknown columns in {table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leak, total = (float(value) for value in fields[2:6])
            except (ValueError, IndexError):
                sys.exit(f"power_split: unparsed line {number} of {table}: {line.strip()[:80]}")
            parts[part_of(fields[0], fields[1])] += total * 1e3
            flavour = next((name for suffix, name in FLAVOURS.items() if fields[1].endswith("_ASAP7_75t" + suffix)),
                           "other")
            leakage[flavour] += leak * 1e3
    figures = json.load(open(report)).get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            sys.exit(f"power_split: no figure {name} in {report}")
    return parts, leakage, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of sign-off output folders")
    args = parser.parse_args()
    rows = []
    status = 0
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        parts, leakage, figures = read_run(folder)
        # The SRAMs' Liberty power is counted in the table; sign-off's macro
        # figure holds the requirements' power at the workload's activity.
        sram = max(parts["srams"], float(figures["macro_power_mw"]))
        total = parts["clock_tree"] + parts["registers"] + parts["combinational"] + sram
        if abs(total - float(figures["power_mw"])) > 0.01 * float(figures["power_mw"]):
            print(f"power_split: {label}: the parts add up to {total:.2f} mW, sign-off's power_mw is "
                  f"{figures['power_mw']}")
            status = 1
        rows.append((label, parts, sram, leakage, figures))
    print("run          total_mw  clock_tree  registers  combinational  srams  leak_LVT  leak_SLVT  leak_RVT  leak_SRAM")
    for label, parts, sram, leakage, figures in rows:
        print(f"{label:<12} {float(figures['power_mw']):8.2f}  {parts['clock_tree']:10.2f}  {parts['registers']:9.2f}  "
              f"{parts['combinational']:13.2f}  {sram:5.2f}  {leakage['LVT']:8.3f}  {leakage['SLVT']:9.3f}  "
              f"{leakage['RVT']:8.3f}  {leakage['other']:9.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
