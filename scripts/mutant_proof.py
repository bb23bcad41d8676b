#!/usr/bin/env python3
# ===========================================================================
# mutant_proof.py -- settling-count mutant proof from the AHB reset
# ===========================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ctu_ahb_slave"
SOURCE = ROOT / "rtl" / "ctu_ahb_slave.sv"
SUPPORT = [ROOT / "rtl" / "ctu_sync2.sv", ROOT / "rtl" / "ctu_clock_gate.sv"]
CELL_MODEL = ROOT / "models" / "ICGx1_ASAP7_75t_R.sv"
BENCH = ROOT / "tests" / "cases" / "mutant_proof" / "ctu_ahb_replay_tb.sv"
BENCH_TOP = "ctu_ahb_replay_tb"
CLOCK = "hclk"
RESET = "ahb_hresetn: 0"

# The decrement of the settling count, the expression of sign-off's draw
DECREMENT = re.compile(r"^([ \t]*settle_count_q[ \t]*<=[ \t]*)settle_count_q - 4'd1;", re.MULTILINE)

# Field order of the replay bench's vector word, most significant first
VECTOR_FIELDS = [("ahb_hresetn", 1), ("scan_en", 1), ("ahb_hsel", 1), ("ahb_haddr", 12), ("ahb_htrans", 2),
                 ("ahb_hwrite", 1), ("ahb_hsize", 3), ("ahb_hwdata", 32), ("ahb_hready", 1), ("commit_ack", 1),
                 ("core_ready_async", 1)]

STEP_TIMEOUT = 900


def fail(message):
    print(f"mutant proof: FAIL, {message}")
    return 2


# -----------------------------------------------------------------------------
# Copies of the RTL
# -----------------------------------------------------------------------------
def mutant_text(bit):
    text = SOURCE.read_text()
    matches = list(DECREMENT.finditer(text))
    if len(matches) != 1:
        raise RuntimeError(f"the settling count's decrement was found {len(matches)} times in {SOURCE.name}, "
                           "expected once")
    match = matches[0]
    line = text.count("\n", 0, match.start()) + 1
    mask = format(1 << bit, "04b")
    changed = f"{match.group(1)}(settle_count_q - 4'd1) ^ 4'b{mask};"
    return text[:match.start()] + changed + text[match.end():], line, changed.strip()


def write_copies(out, bit):
    text, line, changed = mutant_text(bit)
    golden = out / "rtl" / "golden" / SOURCE.name
    mutant = out / "rtl" / "mutant" / SOURCE.name
    replay = out / "rtl" / "replay" / f"{TOP}_mutant.sv"
    for path in (golden, mutant, replay):
        path.parent.mkdir(parents=True, exist_ok=True)
    golden.write_text(SOURCE.read_text())
    mutant.write_text(text)

    # Another module name, since the replay bench holds both designs
    renamed, count = re.subn(rf"^module {TOP} \(", f"module {TOP}_mutant (", text, flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError(f"module {TOP} was found {count} times in {SOURCE.name}, expected once")
    replay.write_text(renamed)

    print(f"change: rtl/{SOURCE.name}:{line}, bit {bit} of 'settle_count_q - 4'd1' inverted: {changed}")
    return golden, mutant, replay


# -----------------------------------------------------------------------------
# Tool runs
# -----------------------------------------------------------------------------
def command_words(variable, needed):
    words = shlex.split(os.environ.get(variable, ""))
    missing = [word for word in needed if word not in words]
    if missing:
        raise RuntimeError(f"{variable} must hold the words {' '.join(needed)}, lacks {' '.join(missing)}")
    return words


def run(words, log, folder=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=STEP_TIMEOUT)
        return result.returncode, None
    except subprocess.TimeoutExpired:
        return None, f"no end within {STEP_TIMEOUT} s"
    except OSError as error:
        return None, f"did not start ({error})"


def build(variable, output, sources, log):
    words = command_words(variable, ["TOP", "OUTPUT"])
    words = [TOP if word == "TOP" else str(output) if word == "OUTPUT" else word for word in words]
    status, reason = run(words + [str(source) for source in sources], log)
    if reason or status != 0 or not output.is_file():
        raise RuntimeError(f"{output.name} was not written ({reason or f'exit {status}'}, {log})")


# The checker refuses inputs in its own folder and paths through links, so
# every job works in a real folder with its inputs one level down.
def prove(name, golden, candidate, out):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    for source in (golden, Path(f"{golden}.boxes"), candidate):
        shutil.copy(source, folder / "in" / source.name)

    job = os.environ.get("PROOF_JOB", "")
    for word in ("@GOLDEN@", "@CANDIDATE@", "@TOP@", "@CLOCK@", "@RESET@"):
        if word not in job:
            raise RuntimeError(f"PROOF_JOB must hold {word}")
    job = (job.replace("@GOLDEN@", golden.name).replace("@CANDIDATE@", candidate.name)
              .replace("@TOP@", TOP).replace("@CLOCK@", CLOCK).replace("@RESET@", RESET))
    (folder / "job.yaml").write_text(job.rstrip("\n") + "\n")

    words = ["job.yaml" if word == "JOB" else word for word in command_words("PROOF_CHECK", ["JOB"])]
    status, reason = run(words, folder / "check.log", folder)
    if reason:
        verdict = f"FAIL, {reason}"
    elif status == 0:
        verdict = "PASS"
    elif status == 1:
        verdict = "FAIL, outputs differ"
    else:
        verdict = f"FAIL, no answer, exit {status}"
    print(f"{name}: {verdict} ({folder / 'check.log'})")
    return status, folder


# -----------------------------------------------------------------------------
# Trace of a difference
# -----------------------------------------------------------------------------
def read_trace(path):
    codes = {}
    scope = None
    frames = []
    values = {}
    started = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = words[2]
            elif words[0] == "$var" and scope == "golden":
                codes.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                if started:
                    frames.append(dict(values))
                started = True
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    if started:
        frames.append(dict(values))
    return frames


def field(frame, name, width, missing):
    bits = []
    for index in reversed(range(width)):
        key = name if width == 1 else f"{name}[{index}]"
        value = frame.get(key)
        if value not in ("0", "1"):
            missing.add(name)
            value = "0"
        bits.append(value)
    return int("".join(bits), 2)


# Inputs are taken in each frame with the clock low that a rising edge
# follows, which is where the registers sample them.
def trace_cycles(path):
    frames = read_trace(path)
    missing = set()
    cycles = []
    for number, frame in enumerate(frames):
        low = frame.get(CLOCK) == "0"
        rises = number + 1 < len(frames) and frames[number + 1].get(CLOCK) == "1"
        if low and rises:
            cycles.append({name: field(frame, name, width, missing) for name, width in VECTOR_FIELDS})
    return cycles, missing


def print_cycles(cycles):
    header = ("cycle", "hresetn", "hsel", "htrans", "hwrite", "haddr", "hsize", "hwdata", "hready",
              "scan_en", "commit_ack", "core_ready")
    print("  " + " ".join(f"{word:>10}" for word in header))
    for number, cycle in enumerate(cycles):
        row = (number, cycle["ahb_hresetn"], cycle["ahb_hsel"], f"{cycle['ahb_htrans']:02b}", cycle["ahb_hwrite"],
               f"{cycle['ahb_haddr']:03x}", f"{cycle['ahb_hsize']:03b}", f"{cycle['ahb_hwdata']:08x}",
               cycle["ahb_hready"], cycle["scan_en"], cycle["commit_ack"], cycle["core_ready_async"])
        print("  " + " ".join(f"{str(value):>10}" for value in row))


def replay(cycles, golden, replay_copy, out):
    folder = out / "replay"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    vectors = folder / "vectors.hex"
    lines = []
    for cycle in cycles:
        word = 0
        for name, width in VECTOR_FIELDS:
            word = (word << width) | cycle[name]
        lines.append(f"{word:014x}\n")
    vectors.write_text("".join(lines))

    file_list = folder / "replay.f"
    sources = [CELL_MODEL] + SUPPORT + [golden, replay_copy, BENCH]
    file_list.write_text("".join(f"{source}\n" for source in sources))
    words = [str(file_list) if word == "FILELIST" else BENCH_TOP if word == "TOP" else word
             for word in command_words("SIM_COMMAND", ["FILELIST", "TOP"])]
    words += [f"+vectors={vectors}", f"+cycles={len(cycles)}"]

    log = folder / "replay.log"
    status, reason = run(words, log, folder)
    lines = log.read_text(errors="replace").splitlines()
    differ = [line.strip() for line in lines if line.strip().startswith("REPLAY DIFFER")]
    same = any(line.strip().startswith("REPLAY SAME") for line in lines)
    for line in differ[:8]:
        print(f"  {line}")
    if reason or not (differ or same):
        print(f"replay: FAIL, no verdict ({reason or f'exit {status}'}, {log})")
        return False
    print(f"replay: {'the outputs differ' if differ else 'FAIL, the outputs agree'} ({log})")
    return bool(differ)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Proof from the AHB reset that a mutant of the settling "
                                                 "count's decrement changes no output of ctu_ahb_slave.")
    parser.add_argument("--bit", type=int, default=3, choices=range(4),
                        help="bit of the decrement that is inverted (3 is mutant 90 of sign-off's draw)")
    parser.add_argument("--out", default="build/mutant_proof", help="folder of copies, jobs and logs")
    args = parser.parse_args()

    # Jobs of an earlier run must not stand in for this one
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("rtl", "reference", "synth", "mutant", "netlist", "replay"):
        shutil.rmtree(out / stale, ignore_errors=True)

    try:
        golden, mutant, replay_copy = write_copies(out, args.bit)
    except RuntimeError as error:
        return fail(error)

    # References of both copies, and a netlist of the mutant, since the
    # checker takes word-level cells on the golden side only
    references = out / "reference"
    synth = out / "synth"
    references.mkdir()
    synth.mkdir()
    golden_reference = references / "golden.v"
    mutant_reference = references / "mutant.v"
    mutant_netlist = synth / "mutant_netlist.v"
    try:
        build("PROOF_REFERENCE", golden_reference, [golden] + SUPPORT, references / "golden.log")
        build("PROOF_REFERENCE", mutant_reference, [mutant] + SUPPORT, references / "mutant.log")
        build("PROOF_SYNTH", mutant_netlist, [mutant] + SUPPORT, synth / "synth.log")
    except RuntimeError as error:
        return fail(error)

    # The main job speaks of the mutant only where its netlist equals its
    # RTL. Both jobs start from the reset and compare every output.
    try:
        netlist_status, _ = prove("netlist", mutant_reference, mutant_netlist, out)
        mutant_status, mutant_folder = prove("mutant", golden_reference, mutant_netlist, out)
    except (RuntimeError, OSError) as error:
        return fail(error)

    if netlist_status != 0:
        return fail("the mutant's netlist was not proved equal to its RTL")
    if mutant_status == 0:
        print(f"MUTANT PROOF PASS: bit {args.bit} of the decrement changes no output of {TOP} "
              "in any cycle after the AHB reset")
        return 0
    if mutant_status != 1:
        return fail("the proof gave no answer")

    # Trace of the difference, the missing test
    traces = sorted(mutant_folder.glob("*.vcd"))
    if not traces:
        return fail("a difference without a trace")
    cycles, missing = trace_cycles(traces[0])
    if not cycles:
        return fail(f"no clock cycle in {traces[0]}")
    print(f"trace of the difference, {len(cycles)} cycles from the reset ({traces[0]}):")
    print_cycles(cycles)
    if missing:
        print(f"  not in the trace, taken as 0: {' '.join(sorted(missing))}")
    if not replay(cycles, golden, replay_copy, out):
        return fail("the simulator does not show the difference of the trace")
    print(f"MUTANT PROOF FAIL: bit {args.bit} of the decrement changes an output of {TOP}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
