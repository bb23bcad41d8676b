#!/usr/bin/env python3
# ===========================================================================
# xcheck.py -- four-state reset check of the RTL and netlist
# ===========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ctu_xcheck_tb"
BENCH = ROOT / "tests" / "xcheck" / "ctu_xcheck_tb.sv"
MACRO_MODELS = ("fakeram_256x128.sv", "fakeram7_64x256.sv")
CELL_SUFFIXES = ("R", "L", "SL")
ERRORS_SHOWN = 8

# The reset of the back end's valid register, taken out for the bad case
BAD_FILE = "ctu_back.sv"
BAD_LINE = re.compile(r"^[ \t]*valid_q[ \t]*<=[ \t]*1'b0;[ \t]*\n", re.MULTILINE)


def rtl_sources(rtl_dir):
    models = sorted((ROOT / "models").glob("*.sv"))
    return models + sorted(Path(rtl_dir).glob("*.sv"))


# -----------------------------------------------------------------------------
# Run-time copies
# -----------------------------------------------------------------------------
def bad_rtl(out):
    folder = out / "bad_rtl"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.sv"):
        stale.unlink()
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        (folder / source.name).write_text(source.read_text())

    target = folder / BAD_FILE
    text, count = BAD_LINE.subn("", target.read_text())
    if count != 1:
        raise RuntimeError(f"the reset of the result valid register was found {count} times in {BAD_FILE}, expected once")
    target.write_text(text)
    print(f"bad case: result valid reset removed from {target}")
    return folder


# The kit's models carry the RVT names only. A copy for each threshold
# flavour renames every cell, and the RVT copy keeps the names, since the
# clock gates are RVT cells. The primitives are guarded by their own
# defines, so the copies can be read together.
def cell_models(out, platform):
    source_dir = Path(platform) / "verilog" / "stdcell"
    sources = sorted(source_dir.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise RuntimeError(f"no cell models in {source_dir}")

    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for suffix in CELL_SUFFIXES:
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
            copy = folder / source.name.replace("RVT", f"{suffix}VT")
            copy.write_text(text)
            copies.append(copy)
    return copies


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def simulate(name, sources, out, sim_command, timeout):
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        print(f"{name}: FAIL, missing {' '.join(missing)}")
        return False

    file_list = out / f"{name}.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = [str(file_list) if word == "FILELIST" else TOP if word == "TOP" else word
               for word in shlex.split(sim_command)]

    log = out / f"{name}.log"
    reason = None
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        reason = f"no end within {timeout} s"
    except OSError as error:
        reason = f"the simulator did not start ({error})"

    lines = log.read_text(errors="replace").splitlines()
    passed = any(line.strip() == "XCHECK PASS" for line in lines)
    failed = any(line.strip().startswith("XCHECK FAIL") for line in lines)
    if reason:
        verdict = f"FAIL, {reason}"
    elif passed and not failed and status == 0:
        verdict = "PASS"
    elif failed:
        verdict = "FAIL"
    else:
        verdict = f"FAIL, no verdict, exit {status}"
    print(f"{name}: {verdict} ({log})")
    errors = [line for line in lines if line.startswith("ERROR")]
    summary = [line for line in lines if line.startswith(("unknown:", "scan_out checked", "XCHECK"))]
    for line in errors[:ERRORS_SHOWN] + summary:
        print(f"  {line}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of kahayan_ctu.")
    parser.add_argument("--out", default="build/xcheck", help="folder of file lists, copies and logs")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--netlist", help="also run on this netlist with the kit's cell models")
    modes.add_argument("--bad", action="store_true", help="run on a copy of the RTL without the result valid reset")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL, such as a patched copy")
    args = parser.parse_args()

    sim_command = os.environ.get("SIM_COMMAND", "")
    if "FILELIST" not in sim_command.split() or "TOP" not in sim_command.split():
        print("xcheck: FAIL, SIM_COMMAND must hold the words FILELIST and TOP")
        return 2

    # Logs of an earlier run must not stand in for this one
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.log")) + list(out.glob("*.f")):
        stale.unlink()

    # RTL, or its bad copy
    try:
        rtl_dir = bad_rtl(out) if args.bad else Path(args.rtl)
    except RuntimeError as error:
        print(f"xcheck: FAIL, {error}")
        return 2
    name = "bad_rtl" if args.bad else "rtl"
    passed = simulate(name, rtl_sources(rtl_dir) + [BENCH], out, sim_command, args.timeout)

    # Routed netlist
    if args.netlist:
        try:
            cells = cell_models(out, args.platform)
        except RuntimeError as error:
            print(f"netlist: FAIL, {error}")
            return 2
        macros = [ROOT / "models" / model for model in MACRO_MODELS]
        passed &= simulate("netlist", cells + macros + [Path(args.netlist), BENCH], out, sim_command,
                           args.timeout)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
