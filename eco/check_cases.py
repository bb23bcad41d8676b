#!/usr/bin/env python3
# ===========================================================================
# check_cases.py -- limits run on the 1.0 and 1.1 RTL
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ctu_tb"
BENCH_FILES = ("ctu_ref_model.sv", "ctu_tb.sv")
BENCH_PATCH = ROOT / "eco" / "bench.patch"
CASE_LINE = re.compile(r"^CASE (\S+) (PASS|FAIL)$")
ERROR_LINE = re.compile(r"^(ERROR|%Error|Error)\b")

# Cases of the limits run, as (limit, base, offset, len). The base is 0 where
# the bench's bases cannot carry.
CASES = {
    "last_byte_below_limit":   (0x1FFF, 0x0, 0x1FF0, 0xF),
    "last_byte_at_limit":      (0x1FFF, 0x0, 0x1FF0, 0x10),
    "last_byte_past_limit":    (0x1FFF, 0x0, 0x1FF0, 0x11),
    "zero_length_below_limit": (0x1FFF, 0x0, 0x1FFE, 0x0),
    "zero_length_at_limit":    (0x1FFF, 0x0, 0x1FFF, 0x0),
    "zero_length_past_limit":  (0x1FFF, 0x0, 0x2000, 0x0),
    "whole_region":            (0x1FFF, 0x0, 0x0, 0x2000),
    "whole_region_plus_one":   (0x1FFF, 0x0, 0x0, 0x2001),
    "limit_zero_length_0":     (0x0, 0x0, 0x0, 0x0),
    "limit_zero_length_1":     (0x0, 0x0, 0x0, 0x1),
    "limit_zero_length_2":     (0x0, 0x0, 0x0, 0x2),
    "top_byte_length_0":       (0xFFFF_FFFF_FFFF, 0x0, 0xFFFF_FFFF_FFFF, 0x0),
    "top_byte_length_1":       (0xFFFF_FFFF_FFFF, 0x0, 0xFFFF_FFFF_FFFF, 0x1),
    "top_two_bytes_length_2":  (0xFFFF_FFFF_FFFF, 0x0, 0xFFFF_FFFF_FFFE, 0x2),
    "past_top_length_2":       (0xFFFF_FFFF_FFFF, 0x0, 0xFFFF_FFFF_FFFF, 0x2),
    "base_add_carries":        (0xFFFF_FFFF_FFFF, 0xFFFF_FFFF_0000, 0x1_0000, 0x1),
    "base_add_below_carry":    (0xFFFF_FFFF_FFFF, 0xFFFF_FFFF_0000, 0xFFFF, 0x1),
    "high_limit_at_limit":     (0x7FFF_FFFF_FFFF, 0x0, 0x7FFF_FFFF_FFF0, 0x10),
    "high_limit_past_limit":   (0x7FFF_FFFF_FFFF, 0x0, 0x7FFF_FFFF_FFF0, 0x11),
}


# -----------------------------------------------------------------------------
# Bounds rules
# -----------------------------------------------------------------------------
def bounds_fault(rule, limit, base, offset, length):
    effective = length if length else 1
    carry = base + offset >= 1 << 48
    if rule == "1.0":
        return offset + effective > limit or carry
    return offset + effective - 1 > limit or carry


def rule_dependent(name):
    return bounds_fault("1.0", *CASES[name]) != bounds_fault("1.1", *CASES[name])


# -----------------------------------------------------------------------------
# Bench and file lists
# -----------------------------------------------------------------------------
def patched_bench(out, bench_dir):
    if bench_dir:
        files = [Path(bench_dir).resolve() / name for name in BENCH_FILES]
    else:
        folder = out / "bench"
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "tb").mkdir(parents=True)
        for name in BENCH_FILES:
            shutil.copy(ROOT / "tb" / name, folder / "tb" / name)
        if not BENCH_PATCH.is_file():
            raise RuntimeError(f"{BENCH_PATCH} is missing")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(BENCH_PATCH)], cwd=folder,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"bench patch does not apply to tb/: {result.stdout.strip()}")
        files = [folder / "tb" / name for name in BENCH_FILES]
    for path in files:
        if not path.is_file():
            raise RuntimeError(f"bench file {path} is missing")
    return files


# The list's own bench files give way to the patched bench
def design_files(file_list):
    entries = []
    for line in Path(file_list).read_text().splitlines():
        entry = line.strip()
        if not entry or entry.startswith(("#", "//")):
            continue
        if entry.startswith(("+", "-")):
            entries.append(entry)
            continue
        path = Path(entry).resolve()
        if path.name in BENCH_FILES:
            continue
        if not path.is_file():
            raise RuntimeError(f"{file_list}: {entry} is missing")
        entries.append(str(path))
    if not any(entry.endswith((".sv", ".v")) for entry in entries):
        raise RuntimeError(f"{file_list} names no source")
    return entries


def clock_period():
    design = json.loads((ROOT / "design.json").read_text())
    return design["clocks"][0]["period_ns"]


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def simulate(name, file_list, bench, out, template, timeout):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    listing = out / f"{name}.f"
    listing.write_text("\n".join(design_files(file_list) + [str(path) for path in bench]) + "\n")

    words = []
    for word in shlex.split(template):
        words.append({"FILELIST": str(listing), "TOP": TOP}.get(word, word))
    words += ["+test=limits", f"+period_ns={clock_period()}"]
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
def judge(old, new):
    failures = [f"1.0 run: {problem}" for problem in old["problems"]]
    failures += [f"1.1 run: {problem}" for problem in new["problems"]]
    if new["verdict"] != "PASS" or new["errors"] or new["code"] not in (0, None):
        failures.append(f"1.1 run: bench verdict {new['verdict']}, {new['errors']} error lines, exit {new['code']}")
    if old["verdict"] != "FAIL":
        failures.append(f"1.0 run: bench verdict {old['verdict']}, expected FAIL")

    print(f"{'case':<26} {'rule-dependent':<15} {'1.0':<8} {'1.1':<8} result")
    for name in CASES:
        dependent = rule_dependent(name)
        on_old = old["cases"].get(name, "missing")
        on_new = new["cases"].get(name, "missing")
        good = on_new == "PASS" and (on_old == "FAIL" if dependent else on_old in ("PASS", "FAIL"))
        print(f"{name:<26} {'yes' if dependent else 'no':<15} {on_old:<8} {on_new:<8} {'ok' if good else 'WRONG'}")
        if on_new != "PASS":
            failures.append(f"{name}: {on_new} on 1.1")
        if dependent and on_old != "FAIL":
            failures.append(f"{name}: rule-dependent but {on_old} on 1.0")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Runs +test=limits on the 1.0 and the 1.1 RTL. Every case must "
                                     "pass on 1.1, every rule-dependent case must fail on 1.0, and the 1.0 run "
                                     "must fail.")
    parser.add_argument("--rtl-1-0", required=True, metavar="FILELIST",
                        help="1.0 file list (models and RTL; bench entries are replaced)")
    parser.add_argument("--rtl-1-1", required=True, metavar="FILELIST", help="1.1 file list")
    parser.add_argument("--out", required=True, metavar="DIR", help="folder for file lists and logs")
    parser.add_argument("--bench", metavar="DIR",
                        help="folder of the patched bench files (default: tb/ with eco/bench.patch applied)")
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
        bench = patched_bench(out, args.bench)
        old = simulate("rtl_1_0", args.rtl_1_0, bench, out, template, args.timeout)
        new = simulate("rtl_1_1", args.rtl_1_1, bench, out, template, args.timeout)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"check_cases: FAIL, {error}")
        return 1

    failures = judge(old, new)
    print(f"1.0 run: bench {old['verdict']}, {sum(v == 'FAIL' for v in old['cases'].values())} cases FAIL")
    print(f"1.1 run: bench {new['verdict']}, {sum(v == 'FAIL' for v in new['cases'].values())} cases FAIL")
    print(f"rule-dependent cases: {', '.join(name for name in CASES if rule_dependent(name))}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"check_cases: FAIL, {len(failures)} problems, logs in {out}")
        return 1
    print(f"check_cases: PASS, {len(CASES)} cases, logs in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
