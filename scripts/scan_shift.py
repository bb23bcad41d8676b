#!/usr/bin/env python3
# =============================================================================
# scan_shift.py -- scan shift simulation of the routed netlist
# =============================================================================
"""Trace the scan chains of a netlist and shift a pattern through them.

The simulator command comes from SIM_COMMAND, in which the words FILELIST and
TOP are replaced. Exit 0 only when the testbench prints SCAN PASS.
"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "kahayan_ctu"
TOP = "ctu_scan_tb"

FLOP_CELL = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
KIT_MODEL = re.compile(r"^asap7sc7p5t_[A-Z]+_RVT_\w+\.v$")
KIT_SUFFIX = "_ASAP7_75t_R"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def fail(message):
    print("scan_shift: " + message, file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Netlist
# =============================================================================

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self._parse()

    def _tokens(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                fail("%s: cannot read text at offset %d" % (self.path, position))
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            yield kind, match.group(), match.start(), match.end()
        if position != len(self.text):
            fail("%s: cannot read text at offset %d" % (self.path, position))

    @staticmethod
    def _identifier(kind, text):
        if kind == "escaped" and re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", text):
            return text[1:]
        return text

    def _parse(self):
        tokens = list(self._tokens())
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                fail("%s: expected '%s' at offset %d, found '%s'"
                     % (self.path, value, tokens[index][2], tokens[index][1]))
            index += 1

        # One flat module
        while tokens[index][1] != "module":
            index += 1
        while tokens[index][1] != ";":
            index += 1
        index += 1

        while tokens[index][1] != "endmodule":
            kind, word = tokens[index][0], tokens[index][1]
            if word in ("input", "output", "inout", "wire"):
                index = self._declaration(tokens, index)
                continue
            if word == "assign":
                fail("%s: assign statements are not traced" % self.path)
            if kind not in ("name", "escaped"):
                fail("%s: unexpected '%s' at offset %d" % (self.path, word, tokens[index][2]))

            instance = Instance(word, self._identifier(*tokens[index + 1][:2]))
            index += 2
            expect("(")
            while tokens[index][1] != ")":
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                start = index
                depth = 0
                while depth or tokens[index][1] != ")":
                    depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(tokens[index][1], 0)
                    index += 1
                instance.pins[pin] = self._nets(tokens[start:index])
                if index > start:
                    instance.spans[pin] = (tokens[start][2], tokens[index - 1][3])
                expect(")")
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            self.instances[instance.name] = instance

    def _declaration(self, tokens, index):
        direction = tokens[index][1]
        index += 1
        width = 1
        if tokens[index][1] == "[":
            width = abs(int(tokens[index + 1][1]) - int(tokens[index + 3][1])) + 1
            index += 5
        while True:
            name = self._identifier(*tokens[index][:2])
            if direction != "wire":
                self.ports[name] = (direction, width)
            index += 1
            if tokens[index][1] == ";":
                return index + 1
            index += 1

    def _nets(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            kind, word = tokens[index][0], tokens[index][1]
            if kind in ("name", "escaped"):
                name = self._identifier(kind, word)
                if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                    name += "[%s]" % tokens[index + 2][1]
                    index += 3
                nets.append(name)
            elif kind == "number":
                nets.append(None)
            index += 1
        return nets

    def connect(self, outputs):
        for instance in self.instances.values():
            cell_outputs = outputs.get(instance.cell)
            if cell_outputs is None:
                fail("no model of cell %s (instance %s)" % (instance.cell, instance.name))
            for pin, nets in instance.pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in cell_outputs:
                        if net in self.drivers:
                            fail("net %s has two drivers" % net)
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            fail("%s has no single net on pin %s" % (instance.name, pin))
        return nets[0]

    def source(self, net, through_gates=False):
        """Walk back through buffers and inverters to a port or another cell."""
        inversions = 0
        for _ in range(64):
            if net not in self.drivers:
                if net in self.ports or net.split("[")[0] in self.ports:
                    return ("port", net), inversions
                return ("open", net), inversions
            instance, pin = self.drivers[net]
            if BUFFER_CELL.match(instance.cell):
                net = self.pin_net(instance, "A")
            elif INVERTER_CELL.match(instance.cell):
                inversions += 1
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE_CELL.match(instance.cell):
                net = self.pin_net(instance, "CLK")
            else:
                return ("cell", instance, pin), inversions
        fail("net %s: no source within 64 cells" % net)


# =============================================================================
# Chains
# =============================================================================

class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.inverters = 0
        self.clock = None

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def trace_chain(netlist, number):
    chain = Chain(number)
    scan_in = "scan_in[%d]" % number
    net = "scan_out[%d]" % number
    seen = set()
    while True:
        found, inversions = netlist.source(net)
        chain.inverters += inversions
        if found == ("port", scan_in):
            break
        if found[0] != "cell" or not FLOP_CELL.match(found[1].cell) or found[2] != "QN":
            fail("chain %d: %s is reached from %s, not from %s"
                 % (number, net, describe(found), scan_in))
        flop = found[1]
        if flop.name in seen:
            fail("chain %d loops at %s" % (number, flop.name))
        seen.add(flop.name)
        chain.flops.append(flop)
        net = netlist.pin_net(flop, "SI")
    chain.flops.reverse()

    # Every flop of the chain must shift on one clock and from scan_en
    clocks = set()
    for flop in chain.flops:
        found, inversions = netlist.source(netlist.pin_net(flop, "CLK"), through_gates=True)
        if found[0] != "port" or inversions % 2:
            fail("chain %d: clock of %s comes from %s" % (number, flop.name, describe(found)))
        clocks.add(found[1])
        found, inversions = netlist.source(netlist.pin_net(flop, "SE"))
        if found != ("port", "scan_en") or inversions % 2:
            fail("chain %d: SE of %s comes from %s" % (number, flop.name, describe(found)))
    if len(clocks) != 1:
        fail("chain %d mixes clocks %s" % (number, ", ".join(sorted(clocks))))
    chain.clock = clocks.pop()
    return chain


def describe(found):
    if found[0] == "cell":
        return "%s/%s (%s)" % (found[1].name, found[2], found[1].cell)
    return "%s %s" % found


def report_lengths(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


# =============================================================================
# Cell models
# =============================================================================

def copy_cell_models(platform, netlist_text, folder):
    """Kit models renamed to the threshold flavours that the netlist uses."""
    source_dir = os.path.join(platform, "verilog", "stdcell")
    if not os.path.isdir(source_dir):
        fail("no cell models in " + source_dir)
    sources = sorted(name for name in os.listdir(source_dir) if KIT_MODEL.match(name))
    if not sources:
        fail("no cell models in " + source_dir)

    # The kit's INVBUF file holds the UDPs, so it goes first
    sources.sort(key=lambda name: "_INVBUF_" not in name)
    flavours = sorted(set(re.findall(r"\b[A-Za-z0-9]+_ASAP7_75t_([A-Z]+)\b", netlist_text)))
    os.makedirs(folder, exist_ok=True)
    files = []
    outputs = {}
    for flavour in flavours:
        for name in sources:
            text = open(os.path.join(source_dir, name)).read()
            text = text.replace(KIT_SUFFIX, "_ASAP7_75t_" + flavour)
            target = os.path.join(folder, name.replace("_RVT_", "_%s_" % flavour))
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
            outputs.update(module_outputs(text))
    return files, outputs


def module_outputs(text):
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)", match.group(2), re.S):
            body = re.sub(r"\b(reg|logic|wire)\b|\[[^\]]*\]", " ", declaration.group(1))
            names.update(word.strip() for word in body.split(",") if word.strip())
        outputs[match.group(1)] = names
    return outputs


# =============================================================================
# Cut chain
# =============================================================================

def cut_chain(netlist, chain, target):
    """Re-tie one SI pin to the scan net one flop upstream, which drops a flop."""
    if len(chain.flops) < 3:
        fail("chain %d is too short to cut" % chain.number)
    middle = len(chain.flops) // 2
    flop = chain.flops[middle]
    bypassed = chain.flops[middle - 1]
    wrong_net = netlist.pin_net(bypassed, "SI")
    start, end = flop.spans["SI"]
    spelling = wrong_net + " " if wrong_net.startswith("\\") else wrong_net
    text = netlist.text[:start] + spelling + netlist.text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return flop, bypassed, wrong_net


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=os.path.join(REPO, "build", DESIGN, "views", DESIGN + ".v"))
    parser.add_argument("--report", default=os.path.join(REPO, "build", DESIGN, "reports", "scan_chains.rpt"))
    parser.add_argument("--out", default=os.path.join(REPO, "build", DESIGN, "scan"))
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--break", dest="cut", type=int, metavar="N",
                        help="simulate a copy with chain N cut, which must fail")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds of simulation")
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND", "").strip()
    if not command:
        fail("SIM_COMMAND is not set")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    # Netlist and cell models
    netlist = Netlist(args.netlist)
    model_files, outputs = copy_cell_models(args.platform, netlist.text, os.path.join(out, "cells"))
    macro_files = [os.path.join(REPO, "models", name) for name in ("fakeram_256x128.sv", "fakeram7_64x256.sv")]
    for path in macro_files:
        outputs.update(module_outputs(open(path).read()))
    netlist.connect(outputs)

    # Chains from the netlist, lengths checked against the stitch report
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width == 0 or netlist.ports.get("scan_out", (None, 0))[1] != width:
        fail("scan_in and scan_out are missing or differ in width")
    chains = [trace_chain(netlist, number) for number in range(width)]
    reported = report_lengths(args.report)
    for chain in chains:
        if reported.get(chain.number) != len(chain.flops):
            fail("chain %d holds %d flops, the stitch report gives %s"
                 % (chain.number, len(chain.flops), reported.get(chain.number)))
    flop_count = sum(1 for instance in netlist.instances.values() if FLOP_CELL.match(instance.cell))
    chained = sum(len(chain.flops) for chain in chains)
    if chained != flop_count:
        fail("%d scan flops, of which %d are on chains" % (flop_count, chained))

    with open(os.path.join(out, "chains.txt"), "w") as handle:
        handle.write("%-6s %-5s %6s %7s %7s  %s\n" % ("chain", "clock", "flops", "invert", "parity", "first"))
        for chain in chains:
            handle.write("%-6d %-5s %6d %7d %7d  %s\n" % (chain.number, chain.clock, len(chain.flops),
                                                       chain.inverters, chain.parity, chain.flops[0].name))
    print("scan_shift: %d chains, %d flops, traced in %.0f s" % (width, chained, time.time() - started))

    # Netlist under test
    netlist_file = os.path.abspath(args.netlist)
    if args.cut is not None:
        if not 0 <= args.cut < width:
            fail("no chain %d" % args.cut)
        netlist_file = os.path.join(out, DESIGN + ".cut.v")
        flop, bypassed, net = cut_chain(netlist, chains[args.cut], netlist_file)
        print("scan_shift: chain %d cut, SI of %s re-tied to %s, which skips %s"
              % (args.cut, flop.name, net, bypassed.name))

    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in model_files + macro_files + [netlist_file, os.path.join(REPO, "tests", "scan", TOP + ".sv")]:
            handle.write(path + "\n")

    plusargs = ["+scan_chains=%d" % width]
    for chain in chains:
        plusargs += ["+scan_length_%d=%d" % (chain.number, len(chain.flops)),
                     "+scan_parity_%d=%d" % (chain.number, chain.parity),
                     "+scan_hclk_%d=%d" % (chain.number, chain.clock == "hclk")]
    words = [file_list if word == "FILELIST" else TOP if word == "TOP" else word
             for word in shlex.split(command)] + plusargs

    # Simulation
    log_path = os.path.join(out, "sim.log")
    sim_started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT, cwd=out,
                                       start_new_session=True)
        except OSError as error:
            fail("the simulator did not start: %s" % error)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    elapsed = time.time() - sim_started

    lines = open(log_path, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN ")) or re.match(r"\s*\d+\s+(clk|hclk)\s", line):
            print(line)
    if status is None:
        fail("the simulator did not finish within %d s (log %s)" % (args.timeout, log_path))
    verdict = "SCAN PASS" in (line.strip() for line in lines)
    print("scan_shift: simulation %.1f s, exit %d, total %.1f s" % (elapsed, status, time.time() - started))
    if status != 0 or not verdict:
        if not any(line.strip() == "SCAN FAIL" for line in lines):
            print("\n".join(lines[-20:]))
        fail("scan shift failed (log %s)" % log_path)


if __name__ == "__main__":
    main()
