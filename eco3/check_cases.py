#!/usr/bin/env python3
# ===========================================================================
# check_cases.py -- reserved run on the 1.1 and 1.3 RTL
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ctu_tb"
BENCH_FILES = ("ctu_ref_model.sv", "ctu_tb.sv")
CASE_LINE = re.compile(r"^CASE (\S+) (PASS|FAIL)$")
ERROR_LINE = re.compile(r"^(ERROR|%Error|Error)\b")

# Cases of the reserved run, as (reserved bits, valid, parity good, operation
# permitted, in bounds, page crossing, status of the page lookup)
CASES = {
    "reserved_bit_121":     (0x01, 1, 1, 1, 1, 0, 0x0),
    "reserved_bit_122":     (0x02, 1, 1, 1, 1, 0, 0x0),
    "reserved_bit_123":     (0x04, 1, 1, 1, 1, 0, 0x0),
    "reserved_bit_124":     (0x08, 1, 1, 1, 1, 0, 0x0),
    "reserved_bit_125":     (0x10, 1, 1, 1, 1, 0, 0x0),
    "reserved_bit_126":     (0x20, 1, 1, 1, 1, 0, 0x0),
    "reserved_all":         (0x3F, 1, 1, 1, 1, 0, 0x0),
    "reserved_bad_parity":  (0x20, 1, 0, 1, 1, 0, 0x0),
    "reserved_valid_clear": (0x01, 0, 1, 1, 1, 0, 0x0),
    "reserved_permission":  (0x04, 1, 1, 0, 1, 0, 0x0),
    "reserved_bounds":      (0x08, 1, 1, 1, 0, 0, 0x0),
    "reserved_crossing":    (0x10, 1, 1, 1, 1, 1, 0x0),
    "zero_ok":              (0x00, 1, 1, 1, 1, 0, 0x0),
    "zero_page_miss":       (0x00, 1, 1, 1, 1, 0, 0x1),
    "zero_crossing":        (0x00, 1, 1, 1, 1, 1, 0x0),
    "zero_bad_parity":      (0x00, 1, 0, 1, 1, 0, 0x0),
    "zero_valid_clear":     (0x00, 0, 1, 1, 1, 0, 0x0),
    "zero_permission":      (0x00, 1, 1, 0, 1, 0, 0x0),
    "zero_bounds":          (0x00, 1, 1, 1, 0, 0, 0x0),
    "zero_page_parity":     (0x00, 1, 1, 1, 1, 0, 0xC),
    "zero_multiple_hit":    (0x00, 1, 1, 1, 1, 0, 0xD),
}


# -----------------------------------------------------------------------------
# Status rules
# -----------------------------------------------------------------------------
def status(rule, reserved, valid, parity_good, permitted, in_bounds, crossing, lookup):
    if not parity_good:
        return 0x8
    if not valid or (rule == "1.3" and reserved):
        return 0x9
    if not permitted:
        return 0xA
    if not in_bounds:
        return 0xB
    if crossing:
        return 0x2
    return lookup


def rule_dependent(name):
    return status("1.1", *CASES[name]) != status("1.3", *CASES[name])


# -----------------------------------------------------------------------------
# File lists
# -----------------------------------------------------------------------------
# Every entry is kept, the bench included, since each list names the
# patched copy of the bench.
def design_files(file_list):
    entries = []
    bench = {}
    for line in Path(file_list).read_text().splitlines():
        entry = line.strip()
        if not entry or entry.startswith(("#", "//")):
            continue
        if entry.startswith(("+", "-")):
            entries.append(entry)
            continue
        path = Path(entry).resolve()
        if not path.is_file():
            raise RuntimeError(f"{file_list}: {entry} is missing")
        if path.name in BENCH_FILES:
            bench[path.name] = path
        entries.append(str(path))
    for name in BENCH_FILES:
        if name not in bench:
            raise RuntimeError(f"{file_list} names no {name}")
    if not any(entry.endswith((".sv", ".v")) and Path(entry).name not in BENCH_FILES for entry in entries):
        raise RuntimeError(f"{file_list} names no design source")
    return entries, bench


# Both runs must simulate the same bench, or the comparison means nothing
def same_bench(old_bench, new_bench):
    for name in BENCH_FILES:
        if old_bench[name].read_bytes() != new_bench[name].read_bytes():
            raise RuntimeError(f"the two lists name different copies of {name}: {old_bench[name]}, "
                               f"{new_bench[name]}")


def clock_period():
    design = json.loads((ROOT / "design.json").read_text())
    return design["clocks"][0]["period_ns"]


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def simulate(name, entries, out, template, timeout):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    listing = out / f"{name}.f"
    listing.write_text("\n".join(entries) + "\n")

    words = []
    for word in shlex.split(template):
        words.append({"FILELIST": str(listing), "TOP": TOP}.get(word, word))
    words += ["+test=reserved", f"+period_ns={clock_period()}"]
    (out / f"{name}.cmd").write_text(shlex.join(words) + "\n")

    log = out / f"{name}.log"
    try:
        result = subprocess.run(words, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    except OSError as error:
        text, code = f"cannot start the simulator: {error}\n", None
    log.write_text(text)
    return parse(text, code)


def parse(text, code):
    run = {"code": code, "cases": {}, "problems": [], "verdict": None, "errors": 0}
    if code is None:
        run["problems"].append("did not finish")
    for line in text.splitlines():
        line = line.strip()
        if line == "BENCH PASS" and run["verdict"] is None:
            run["verdict"] = "PASS"
        elif line == "BENCH FAIL":
            run["verdict"] = "FAIL"
        elif ERROR_LINE.match(line):
            run["errors"] += 1
        elif line.startswith("CASE"):
            match = CASE_LINE.match(line)
            if not match:
                run["problems"].append(f"unparsed line '{line}'")
            elif match.group(1) in run["cases"]:
                run["problems"].append(f"case {match.group(1)} printed twice")
            else:
                run["cases"][match.group(1)] = match.group(2)
    if run["verdict"] is None:
        run["problems"].append("no BENCH verdict, the run crashed or was cut short")
    if not run["cases"]:
        run["problems"].append("no CASE lines")
    for name in run["cases"]:
        if name not in CASES:
            run["problems"].append(f"case {name} is not in the table of cases")
    for name in CASES:
        if name not in run["cases"]:
            run["problems"].append(f"case {name} is missing")
    return run


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
# A case that the change leaves alone must pass on 1.1 as well, so that the
# failures there are the cases that the change decides and no others.
def judge(old, new):
    failures = [f"1.1 run: {problem}" for problem in old["problems"]]
    failures += [f"1.3 run: {problem}" for problem in new["problems"]]
    if new["verdict"] != "PASS" or new["errors"] or new["code"] not in (0, None):
        failures.append(f"1.3 run: bench verdict {new['verdict']}, {new['errors']} error lines, exit {new['code']}")
    if old["verdict"] != "FAIL":
        failures.append(f"1.1 run: bench verdict {old['verdict']}, expected FAIL")

    print(f"{'case':<22} {'status 1.1':<11} {'status 1.3':<11} {'decided':<8} {'1.1':<8} {'1.3':<8} result")
    for name in CASES:
        dependent = rule_dependent(name)
        on_old = old["cases"].get(name, "missing")
        on_new = new["cases"].get(name, "missing")
        good = on_new == "PASS" and on_old == ("FAIL" if dependent else "PASS")
        codes = [f"0x{status(rule, *CASES[name]):X}" for rule in ("1.1", "1.3")]
        print(f"{name:<22} {codes[0]:<11} {codes[1]:<11} {'yes' if dependent else 'no':<8} {on_old:<8} {on_new:<8} "
              f"{'ok' if good else 'WRONG'}")
        if on_new != "PASS":
            failures.append(f"{name}: {on_new} on 1.3")
        if dependent and on_old != "FAIL":
            failures.append(f"{name}: decided by the change but {on_old} on 1.1")
        if not dependent and on_old != "PASS":
            failures.append(f"{name}: left alone by the change but {on_old} on 1.1")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Runs +test=reserved on the 1.1 and the 1.3 RTL with the bench "
                                     "that the lists name. Every case must pass on 1.3, every case that the change "
                                     "decides must fail on 1.1 and every other case pass there, and the 1.1 run "
                                     "must fail.")
    parser.add_argument("--rtl-1-1", required=True, metavar="FILELIST",
                        help="1.1 RTL with the 1.3 bench (models, RTL and bench)")
    parser.add_argument("--rtl-1-3", required=True, metavar="FILELIST", help="1.3 RTL with the 1.3 bench")
    parser.add_argument("--out", required=True, metavar="DIR", help="folder for file lists and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    args = parser.parse_args()

    template = os.environ.get("SIM_COMMAND", "")
    if "FILELIST" not in template.split() or "TOP" not in template.split():
        print("check_cases: FAIL, SIM_COMMAND must hold the words FILELIST and TOP")
        return 2

    # Logs of an earlier run must not stand in for this one
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.log")) + list(out.glob("*.f")) + list(out.glob("*.cmd")):
        stale.unlink()

    try:
        old_entries, old_bench = design_files(args.rtl_1_1)
        new_entries, new_bench = design_files(args.rtl_1_3)
        same_bench(old_bench, new_bench)
        old = simulate("rtl_1_1", old_entries, out, template, args.timeout)
        new = simulate("rtl_1_3", new_entries, out, template, args.timeout)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"check_cases: FAIL, {error}")
        return 1

    failures = judge(old, new)
    print(f"1.1 run: bench {old['verdict']}, {sum(v == 'FAIL' for v in old['cases'].values())} cases FAIL")
    print(f"1.3 run: bench {new['verdict']}, {sum(v == 'FAIL' for v in new['cases'].values())} cases FAIL")
    print(f"cases decided by the change: {', '.join(name for name in CASES if rule_dependent(name))}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"check_cases: FAIL, {len(failures)} problems, logs in {out}")
        return 1
    print(f"check_cases: PASS, {len(CASES)} cases, logs in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
