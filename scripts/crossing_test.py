#!/usr/bin/env python3
# ===========================================================================
# crossing_test.py -- commit crossing runs from random power-up states
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "crossing_tb"
BENCH = ROOT / "tests" / "crossing" / "crossing_tb.sv"
TESTS = ("hclk_idle", "clk_idle")
ERRORS_SHOWN = 6
VERDICT = re.compile(r"^CROSSING TEST (PASS|FAIL) (\w+)\b")


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    models = sorted((ROOT / "models").glob("*.sv"))
    rtl = [Path(rtl_dir) / Path(name).name for name in design["files"]]
    return models + rtl + [BENCH]


def fill(command, words):
    return [re.sub(r"\b(" + "|".join(words) + r")\b", lambda match: words[match.group(1)], part)
            for part in shlex.split(command)]


def seed_list(words):
    seeds = []
    for word in words:
        first, _, last = word.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------
def build(out, files, timeout):
    folder = out / "bench"
    file_list = out / "files.f"
    file_list.write_text("".join(f"{source.resolve()}\n" for source in files))
    command = fill(os.environ["ASSERT_BUILD"], {"FILELIST": str(file_list), "TOP": TOP, "FOLDER": str(folder)})
    log = out / "build.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"no end within {timeout} s ({log})"
    except OSError as error:
        return f"the simulator did not start ({error})"
    if result.returncode != 0:
        return f"exit {result.returncode} ({log})"
    return None


def run(test, seed, command, log, timeout):
    reason = None
    status = None
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        reason = f"no end within {timeout} s"
    except OSError as error:
        reason = f"the bench did not start ({error})"
    return test, seed, log, status, reason


# A run passes only with exactly one verdict line, PASS for its own test,
# exit status 0 and no error from the simulator.
def judge(test, seed, log, status, reason):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [match for match in map(VERDICT.match, lines) if match]
    problems = [reason] if reason else []
    if not verdicts:
        problems.append("no verdict line")
    elif len(verdicts) > 1:
        problems.append(f"{len(verdicts)} verdict lines")
    else:
        if verdicts[0].group(2) != test:
            problems.append(f"verdict of test {verdicts[0].group(2)}")
        if verdicts[0].group(1) != "PASS":
            problems.append(verdicts[0].group(0))
    run_error = re.compile(os.environ["SIM_ERROR_PATTERN"])
    simulator_errors = [line for line in lines if run_error.search(line)]
    if simulator_errors:
        problems.append(f"{len(simulator_errors)} simulator errors")
    if status not in (0, None):
        problems.append(f"exit {status}")

    print(f"{test} seed {seed}: {'PASS' if not problems else 'FAIL'} ({log})")
    for problem in problems:
        print(f"  {problem}")
    shown = [line for line in lines if line.startswith("ERROR")] + simulator_errors
    for line in shown[:ERRORS_SHOWN]:
        print(f"  {line}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Commit crossing runs from random power-up states, one clock "
                                                 "idle at a time.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL, such as a patched copy")
    parser.add_argument("--out", default="build/crossing_test", help="folder of the build and the logs")
    parser.add_argument("--seeds", nargs="+", default=["1-16"], help="seeds of the random starts, such as 3 or 1-16")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for each run")
    args = parser.parse_args()

    for variable in ("ASSERT_BUILD", "ASSERT_RANDOM", "SIM_ERROR_PATTERN"):
        if not os.environ.get(variable):
            print(f"crossing test: FAIL, {variable} is not set")
            return 2
    try:
        seeds = seed_list(args.seeds)
    except ValueError:
        print(f"crossing test: FAIL, seeds {' '.join(args.seeds)} not understood")
        return 2
    if not seeds:
        print("crossing test: FAIL, no seed")
        return 2

    # Logs of an earlier run must not stand in for this one
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.log")) + list(out.glob("*.f")):
        stale.unlink()

    try:
        files = sources(args.rtl)
    except (KeyError, OSError, ValueError) as error:
        print(f"crossing test: FAIL, design list not read ({error})")
        return 2
    missing = [str(source) for source in files if not source.is_file()]
    if missing:
        print(f"crossing test: FAIL, missing {' '.join(missing)}")
        return 2

    problem = build(out, files, args.timeout)
    if problem:
        print(f"crossing test: FAIL, build {problem}")
        return 2

    jobs = []
    for test in TESTS:
        for seed in seeds:
            words = fill(os.environ["ASSERT_RANDOM"], {"FOLDER": str(out / "bench"), "SEED": str(seed)})
            jobs.append((test, seed, words + [f"+test={test}"], out / f"{test}_{seed}.log", args.timeout))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))

    failed = sum(not judge(*result) for result in results)
    if failed:
        print(f"crossing test: FAIL, {failed} of {len(results)} runs failed")
        return 1
    print(f"crossing test: PASS, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
