#!/usr/bin/env python3
# ===========================================================================
# assertion_runs.py -- RTL resets run from all-ones and random starts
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
ERRORS_SHOWN = 6
LABELLED = re.compile(r"^[ \t]*(\w+)[ \t]*:[ \t]*assert[ \t]+property\b", re.MULTILINE)
ANY_ASSERTION = re.compile(r"\bassert[ \t]+property\b")


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def design_files(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [Path(rtl_dir) / Path(name).name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    models = sorted((ROOT / "models").glob("*.sv"))
    period = design["clocks"][0]["period_ns"]
    return models, rtl, bench, design["bench"]["top"], period


# An assertion is named in a failure by its label, so every one needs a label.
def assertion_labels(sources):
    labels = set()
    for source in sources:
        text = source.read_text()
        found = LABELLED.findall(text)
        if len(found) != len(ANY_ASSERTION.findall(text)):
            raise RuntimeError(f"{source.name} holds an assertion without a label")
        labels.update(found)
    if not labels:
        raise RuntimeError("no assertion found in the RTL")
    return sorted(labels)


def fill(command, words):
    return [re.sub(r"\b(" + "|".join(words) + r")\b", lambda match: words[match.group(1)], part)
            for part in shlex.split(command)]


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------
def build(out, sources, top, timeout):
    folder = out / "bench"
    file_list = out / "files.f"
    file_list.write_text("".join(f"{source.resolve()}\n" for source in sources))
    command = fill(os.environ["ASSERT_BUILD"], {"FILELIST": str(file_list), "TOP": top, "FOLDER": str(folder)})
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


def run(name, command, log, timeout):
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
    return name, log, status, reason


def judge(name, log, status, reason, failure_line):
    lines = log.read_text(errors="replace").splitlines()
    failed = {}
    for line in lines:
        match = failure_line.search(line)
        if match:
            failed[match.group(1)] = failed.get(match.group(1), 0) + 1
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    bench_failed = any(line.strip() == "BENCH FAIL" for line in lines)

    problems = [reason] if reason else []
    problems += [f"assertion {path} failed {count} times" for path, count in sorted(failed.items())]
    if bench_failed:
        problems.append("BENCH FAIL")
    elif not passed and not reason:
        problems.append("no BENCH PASS")
    if status not in (0, None):
        problems.append(f"exit {status}")

    print(f"{name}: {'PASS' if not problems else 'FAIL'} ({log})")
    for problem in problems:
        print(f"  {problem}")
    for line in [line for line in lines if line.startswith("ERROR")][:ERRORS_SHOWN]:
        print(f"  {line}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Resets run of the RTL with every assertion, from all ones "
                                                 "and from random starts.")
    parser.add_argument("--out", default="build/assertion_runs", help="folder of the build and the logs")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL, such as a patched copy")
    parser.add_argument("--plusargs", default="+test=resets", help="plusargs of every run")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3], help="seeds of the random starts")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the build and for each run")
    args = parser.parse_args()

    for variable in ("ASSERT_BUILD", "ASSERT_ONES", "ASSERT_RANDOM"):
        if not os.environ.get(variable):
            print(f"assertion runs: FAIL, {variable} is not set")
            return 2

    # Logs of an earlier run must not stand in for this one
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.log")) + list(out.glob("*.f")):
        stale.unlink()

    try:
        models, rtl, bench, top, period = design_files(args.rtl)
        missing = [str(source) for source in models + rtl + bench if not source.is_file()]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
        labels = assertion_labels(rtl)
    except (RuntimeError, KeyError, OSError, ValueError) as error:
        print(f"assertion runs: FAIL, {error}")
        return 2
    print(f"assertions: {' '.join(labels)}")
    failure_line = re.compile(r"([\w.$\[\]]*\.(?:" + "|".join(labels) + r"))\b")

    problem = build(out, models + rtl + bench, top, args.timeout)
    if problem:
        print(f"build: FAIL, {problem}")
        return 1

    # All ones, then the random starts
    starts = [("ones", os.environ["ASSERT_ONES"], 0)] + [(f"random_{seed}", os.environ["ASSERT_RANDOM"], seed)
                                                        for seed in args.seeds]
    plusargs = shlex.split(args.plusargs) + [f"+period_ns={period}"]
    jobs = []
    for name, command, seed in starts:
        words = fill(command, {"FOLDER": str(out / "bench"), "SEED": str(seed)})
        jobs.append((name, words + plusargs, out / f"{name}.log", args.timeout))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))

    passed = True
    for name, log, status, reason in results:
        passed &= judge(name, log, status, reason, failure_line)
    print(f"assertion runs: {'PASS' if passed else 'FAIL'}, {len(results)} runs of {args.plusargs}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
