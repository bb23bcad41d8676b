#!/usr/bin/env python3
# ===========================================================================
# check_liberty.py -- timing models against the routed block's port timing
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = unquote(value)
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name!r}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex[name] = args

    root = Group("file", [])
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        indices = [template.get("index_1"), template.get("index_2")]
        for number in (1, 2):
            if f"index_{number}" in group.complex:
                indices[number - 1] = numbers(group.complex[f"index_{number}"][0])
        self.indices = [index for index in indices if index is not None]
        self.values = [numbers(row) for row in group.complex["values"]]

    def at(self, **point):
        def segment(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and value > index[upper]:
                upper += 1
            return upper - 1, upper, (value - index[upper - 1]) / (index[upper] - index[upper - 1])

        if not self.indices:
            return self.values[0][0]
        axes = [point[variable] for variable in self.variables[:len(self.indices)]]
        low, high, weight = segment(self.indices[0], axes[0])
        if len(self.indices) == 1:
            row = self.values[0] if len(self.values) == 1 else [values[0] for values in self.values]
            return row[low] + weight * (row[high] - row[low])
        low2, high2, weight2 = segment(self.indices[1], axes[1])
        rows = self.values

        def along(row):
            return rows[row][low2] + weight2 * (rows[row][high2] - rows[row][low2])

        return along(low) + weight * (along(high) - along(low))


class Model:
    def __init__(self, path):
        self.path = Path(path)
        library = read_liberty(path)
        self.templates = {}
        for template in library.children("lu_table_template"):
            entry = dict(template.attributes)
            for number in (1, 2):
                if f"index_{number}" in template.complex:
                    entry[f"index_{number}"] = numbers(template.complex[f"index_{number}"][0])
            self.templates[template.args[0]] = entry
        self.cells = library.children("cell")
        self.cell = self.cells[0] if len(self.cells) == 1 else None
        self.pins = {}
        if self.cell:
            for pin in self.cell.children("pin"):
                self.pins[pin.args[0]] = pin
            for bus in self.cell.children("bus"):
                for pin in bus.children("pin"):
                    if "direction" not in pin.attributes and "direction" in bus.attributes:
                        pin.attributes["direction"] = bus.attributes["direction"]
                    self.pins[pin.args[0]] = pin

    def arcs(self, pin, timing_type, clock):
        return [timing for timing in self.pins[pin].children("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == clock]

    def table(self, timing, kind):
        groups = timing.children(kind)
        return Table(groups[0], self.templates) if groups else None


# -----------------------------------------------------------------------------
# Netlist, abstract, constraints and port timing
# -----------------------------------------------------------------------------
def netlist_ports(path, design):
    text = Path(path).read_text(errors="replace")
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\b", text)
    if not start:
        raise ValueError(f"{path}: no module {design}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        for name in (name.strip() for name in names.split(",")):
            if msb == "":
                ports[name] = direction
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def die_area(lef, design):
    text = Path(lef).read_text(errors="replace")
    macro = re.search(r"^\s*MACRO\s+" + re.escape(design) + r"\b(.*?)^\s*END\s+" + re.escape(design) + r"\b",
                      text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"{lef}: no macro {design}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise ValueError(f"{lef}: macro {design} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def constraints(path):
    text = Path(path).read_text(errors="replace")
    periods, uncertainty, derate, loads = {}, {}, {}, {}
    for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text):
        periods[name] = float(period)
    for side, value, clock in re.findall(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(?:\[get_clocks\s+\{?)?(\w+)",
                                         text):
        uncertainty[(clock, side)] = float(value)
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "[" not in line and "-net_delay" not in words:
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derate[side] = float(words[-1])
    for value, braced, bare in re.findall(r"set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+(?:\{([^}]+)\}|([^\s\]]+))\]",
                                          text):
        for port in (braced or bare).split():
            loads[port] = float(value)
    return periods, uncertainty, derate, loads


def port_timing(path):
    worst, clocks, rows = None, {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst = (float(fields[1]), float(fields[2]))
        elif fields[0] == "clock":
            clocks[fields[1]] = {"arrival_max": float(fields[3]), "arrival_min": float(fields[4]),
                                 "slew_max": float(fields[5]), "slew_min": float(fields[6]),
                                 "period": float(fields[7])}
        elif fields[0] == "port":
            name, direction, analysis, edge = fields[1:5]
            rows[(name, analysis, edge)] = {"direction": direction, "slack": float(fields[5]),
                                            "arrival": float(fields[6]), "required": float(fields[7]),
                                            "slew": float(fields[8])}
    if worst is None or not clocks or not rows:
        raise ValueError(f"{path}: no worst slack, clock or port lines")
    return worst, clocks, rows


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        for line in details:
            print(f"     {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_pins(verdicts, corner, model, ports, clocks):
    if model.cell is None:
        verdicts.add(False, f"{corner} cell: {len(model.cells)} cells in {model.path.name}, expected one")
        return False
    missing = sorted(name for name in ports if name not in model.pins)
    extra = sorted(name for name in model.pins if name not in ports)
    wrong = sorted(name for name, direction in ports.items()
                   if name in model.pins and model.pins[name].attributes.get("direction") != direction)
    details = [f"missing {' '.join(missing[:8])}"] if missing else []
    details += [f"not in the netlist {' '.join(extra[:8])}"] if extra else []
    details += [f"direction differs {' '.join(wrong[:8])}"] if wrong else []
    verdicts.add(not (missing or extra or wrong),
                 f"{corner} ports: {len(ports) - len(missing)} of {len(ports)} netlist ports, directions as in the netlist",
                 details)

    flagged = sorted(name for name, pin in model.pins.items() if pin.attributes.get("clock") == "true")
    verdicts.add(flagged == sorted(clocks), f"{corner} clock pins: {' '.join(flagged) or 'none'}"
                 + ("" if flagged == sorted(clocks) else f", expected {' '.join(sorted(clocks))}"))
    return True


def check_area(verdicts, corner, model, width, height):
    area = float(model.cell.attributes.get("area", "nan"))
    die = width * height
    verdicts.add(abs(area - die) <= 0.01 * die / 100,
                 f"{corner} area: {area:.3f} um2, die {width:.3f} x {height:.3f} um = {die:.3f} um2")


def clock_of(model, pin, timing_types):
    for timing in model.pins[pin].children("timing"):
        if timing.attributes.get("timing_type") in timing_types:
            return timing.attributes.get("related_pin")
    return None


# The writer puts the early delays of an arc in the group with an sdf_cond
# and the late ones in the group without
def early_late(arcs):
    early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
    late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
    return (early[0] if early else None), (late[0] if late else None)


def difference(model, pin, analysis, edge, row, clock, clock_pin, period, uncertainty, derate, load):
    """The model's port slack less the timing run's, in the run's environment.

    At an input the model gives the required time at the pin, at an output the
    arrival, so the other time and with it the reference register of the port
    budget drop out.
    """
    if row["direction"] == "input":
        kind = "setup_rising" if analysis == "max" else "hold_rising"
        arcs = model.arcs(pin, kind, clock)
        if len(arcs) != 1:
            return None, f"{len(arcs)} {kind} arcs to {clock}"
        table = model.table(arcs[0], f"{edge}_constraint")
        if table is None:
            return None, f"no {edge}_constraint in the {kind} arc"
        clock_slew = clock_pin["slew_min" if analysis == "max" else "slew_max"]
        check = table.at(related_pin_transition=clock_slew, constrained_pin_transition=row["slew"])
        if analysis == "max":
            return period - uncertainty[(clock, "setup")] + clock_pin["arrival_min"] - check - row["required"], None
        return row["required"] - clock_pin["arrival_max"] - check - uncertainty[(clock, "hold")], None

    early, late = early_late(model.arcs(pin, "rising_edge", clock))
    arc = late if analysis == "max" else early
    if arc is None:
        return None, f"no {'late' if analysis == 'max' else 'early'} rising_edge arc from {clock}"
    table = model.table(arc, f"cell_{edge}")
    if table is None:
        return None, f"no cell_{edge} in the rising_edge arc"
    # Clock-to-output tables hold delays without derates, which the timing run
    # applies to the model as to any cell
    clock_slew = clock_pin["slew_max" if analysis == "max" else "slew_min"]
    delay = table.at(input_net_transition=clock_slew, total_output_net_capacitance=load)
    if analysis == "max":
        return row["arrival"] - clock_pin["arrival_max"] - derate["late"] * delay, None
    return clock_pin["arrival_min"] + derate["early"] * delay - row["arrival"], None


def check_arcs(verdicts, label, model, analysis, ports, timing, sdc, tolerance):
    worst, clocks, rows = timing
    periods, uncertainty, derate, loads = sdc
    timing_types = {"setup_rising", "hold_rising", "rising_edge"}
    compared, beyond, problems = 0, [], []
    for port in ports:
        clock = clock_of(model, port, timing_types) if port in model.pins else None
        if clock is None or clock not in clocks:
            problems.append(f"{port}: no arc to a clock of the timing run")
            continue
        scale = clocks[clock]["period"] / periods[clock]
        factors = {side: value for side, value in derate.items()}
        units = {key: value * scale for key, value in uncertainty.items()}
        for edge in ("rise", "fall"):
            row = rows.get((port, analysis, edge))
            if row is None:
                problems.append(f"{port}: no {analysis} path for a {edge} in the timing run")
                continue
            apart, problem = difference(model, port, analysis, edge, row, clock, clocks[clock],
                                        clocks[clock]["period"], units, factors, loads.get(port, 0.0))
            if problem:
                problems.append(f"{port}: {problem}")
                continue
            compared += 1
            beyond.append((abs(apart), apart, port, edge, row["slack"] + apart, row["slack"]))
    beyond.sort(reverse=True)
    outside = [entry for entry in beyond if entry[0] > tolerance]
    details = [f"{port} {edge}: model {predicted:.1f} ps, timing {actual:.1f} ps, {apart:+.1f} ps"
               for _, apart, port, edge, predicted, actual in (outside or beyond)[:5]]
    details += problems[:5]
    worst_text = f"worst {beyond[0][1]:+.1f} ps at {beyond[0][2]} ({beyond[0][3]})" if beyond else "nothing compared"
    verdicts.add(compared > 0 and not outside and not problems,
                 f"{label}: {len(ports)} ports, {compared} edges, {len(outside)} beyond {tolerance:.1f} ps, {worst_text}",
                 details if (outside or problems) else [])


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off timing models of one block.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", help="model of one corner")
    parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
    parser.add_argument("--lef", required=True, help="abstract, for the die's size")
    parser.add_argument("--sdc", required=True, help="functional constraints written from the routed design")
    parser.add_argument("--setup-timing", required=True, help="port timing of the slow corner")
    parser.add_argument("--hold-timing", required=True, help="port timing of the fast corner")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between model and timing run")
    parser.add_argument("--equal", type=float, default=1.0, help="ps between the timing run and sign-off")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        libs = dict(entry.split("=", 1) for entry in args.lib)
        if sorted(libs) != sorted(CORNERS):
            raise ValueError(f"models given for {' '.join(sorted(libs)) or 'no corner'}, expected {' '.join(CORNERS)}")
        models = {corner: Model(libs[corner]) for corner in CORNERS}
        ports = netlist_ports(args.netlist, args.design)
        width, height = die_area(args.lef, args.design)
        sdc = constraints(args.sdc)
        setup = port_timing(args.setup_timing)
        hold = port_timing(args.hold_timing)
        figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL the check cannot run: {error}")
        print("liberty check: 0 passed, 1 failed")
        print("LIBERTY CHECK FAIL")
        return 1

    clocks = sorted(sdc[0])
    print(f"models: {' '.join(str(models[corner].path) for corner in CORNERS)}")
    for corner in CORNERS:
        if check_pins(verdicts, corner, models[corner], ports, clocks):
            check_area(verdicts, corner, models[corner], width, height)

    # The timing runs must be sign-off's own figures before they stand in for it
    for label, timing, analysis, figure in (("slow corner, setup", setup, 0, "setup_slack_func_SS_ns"),
                                            ("fast corner, hold", hold, 1, "hold_slack_func_FF_ns")):
        ours = timing[0][analysis]
        theirs = 1000.0 * figures[figure] if figure in figures else float("nan")
        verdicts.add(abs(ours - theirs) <= args.equal,
                     f"timing run equals sign-off, {label}: worst {ours:.3f} ps, sign-off {theirs:.3f} ps")

    request_inputs = sorted(name for name, direction in ports.items() if direction == "input" and name.startswith("req"))
    result_outputs = sorted(name for name, direction in ports.items() if direction == "output" and name.startswith("rsp"))
    if models["ss"].cell and models["ff"].cell:
        check_arcs(verdicts, "ss setup, request inputs", models["ss"], "max", request_inputs, setup, sdc, args.tolerance)
        check_arcs(verdicts, "ss clock to output, result outputs", models["ss"], "max", result_outputs, setup, sdc,
                   args.tolerance)
        check_arcs(verdicts, "ff hold, request inputs", models["ff"], "min", request_inputs, hold, sdc, args.tolerance)
        check_arcs(verdicts, "ff early clock to output, result outputs", models["ff"], "min", result_outputs, hold, sdc,
                   args.tolerance)

    print(f"liberty check: {verdicts.passed} passed, {verdicts.failed} failed")
    print("LIBERTY CHECK PASS" if verdicts.failed == 0 else "LIBERTY CHECK FAIL")
    return 0 if verdicts.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
