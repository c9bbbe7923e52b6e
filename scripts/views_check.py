#!/usr/bin/env python3
# ============================================================================
# views_check.py : sector Liberty and LEF views against the layout
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Both sides come from one delay calculator on one SPEF, so a sound arc
# differs from the layout only by rounding and by its linear load table.
# The tolerance is a flat one, because 2% of a 2.8 ns arc at ss would pass
# more than the top's setup margin (views check record, section 2).
TOLERANCE_NS = 0.010

# A fast view that took the slow corner's delays stands near 100% of the
# slow view, port by port.
FAST_SHARE = 0.80

SUPPLY_USES = {"POWER", "GROUND"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
OUTPUT_ARCS = {"rising_edge": "rise", "falling_edge": "fall"}
CHECK_ARCS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
              "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
INSERTION_ARCS = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}

# Sides compared at each corner: the slow corner's latest, the fast corner's
# earliest, both at typical
CORNER_SIDES = {"ss_100C_1v60": ("max",), "tt_025C_1v80": ("max", "min"), "ff_n40C_1v95": ("min",)}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: line {line} cannot be read")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path.read_text(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        token = tokens[index]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while tokens[index] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        return values

    def group_body(group):
        take("{")
        while tokens[index] != "}":
            key = take()
            if tokens[index] == ":":
                take(":")
                group.attributes[key] = take()
                # The writer leaves the semicolon off some lines (area).
                if tokens[index] == ";":
                    take(";")
            elif tokens[index] == "(":
                values = arguments()
                if tokens[index] == "{":
                    child = Group(key, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes[key] = values
                    if tokens[index] == ";":
                        take(";")
            else:
                raise CheckError(f"{path}: '{key}' is neither an attribute nor a group")
        take("}")

    kind = take()
    root = Group(kind, arguments())
    group_body(root)
    if root.kind != "library":
        raise CheckError(f"{path}: no library group")
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, path):
        self.loads = []
        self.values = numbers(group.attributes.get("values", []))
        if group.name() != "scalar":
            variable = templates.get(group.name())
            if variable != "total_output_net_capacitance":
                raise CheckError(f"{path}: table template {group.name()} is indexed by {variable}")
            self.loads = numbers(group.attributes.get("index_1", []))
            if len(self.loads) != len(self.values) or len(self.loads) < 2:
                raise CheckError(f"{path}: table of {len(self.values)} values on {len(self.loads)} loads")
        elif len(self.values) != 1:
            raise CheckError(f"{path}: scalar table of {len(self.values)} values")

    # Linear between index points and beyond the ends, as the timer reads it
    def at(self, load):
        if not self.loads:
            return self.values[0]
        upper = 1
        while upper < len(self.loads) - 1 and self.loads[upper] < load:
            upper += 1
        low, high = self.loads[upper - 1], self.loads[upper]
        share = (load - low) / (high - low)
        return self.values[upper - 1] + share * (self.values[upper] - self.values[upper - 1])


class LibertyView:
    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
        if library.attributes.get("time_unit") != "1ns":
            raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ns")
        if [value.lower() for value in library.attributes.get("capacitive_load_unit", [])] != ["1", "pf"]:
            raise CheckError(f"{path}: load unit is not 1 pF")
        templates = {group.name(): group.attributes.get("variable_1") for group in library.children("lu_table_template")}
        bus_types = {group.name(): group for group in library.children("type")}
        self.pins = {}
        self.buses = {}
        self.clocks = set()
        self.arcs = []
        cell = cells[0]
        for pin in cell.children("pin"):
            self.add_pin(pin, None, templates)
        for bus in cell.children("bus"):
            bus_type = bus_types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise CheckError(f"{path}: bus {bus.name()} has no type")
            self.buses[bus.name()] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            for pin in bus.children("pin"):
                self.add_pin(pin, bus, templates)

    def add_pin(self, pin, bus, templates):
        name = pin.name()
        direction = pin.attributes.get("direction", bus.attributes.get("direction") if bus else None)
        if name in self.pins:
            raise CheckError(f"{self.path}: pin {name} twice")
        self.pins[name] = {"direction": direction, "capacitance": float(pin.attributes.get("capacitance", "0")),
                           "timing": bool(pin.children("timing"))}
        if pin.attributes.get("clock") == "true":
            self.clocks.add(name)
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {group.kind: Table(group, templates, self.path) for group in timing.groups}
            self.arcs.append({"pin": name, "type": kind, "related": related, "tables": tables})


# ----------------------------------------------------------------------------
# LEF and netlist
# ----------------------------------------------------------------------------

def read_lef(path, macro_name):
    pins = {}
    inside = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1]
        elif inside == macro_name and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = LEF_DIRECTIONS.get(words[1])
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif inside and words[:2] == ["END", inside]:
            inside = None
    if not pins:
        raise CheckError(f"{path}: no pins in macro {macro_name}")
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise CheckError(f"{path}: pin {name} has no direction")
    return pins


def read_netlist(path, module_name):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{re.escape(module_name)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {module_name}")
    header = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    ranges = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(2)):
        for name in (name.strip() for name in names.split(",")):
            if high:
                ranges[name] = (int(high), int(low))
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if not ports or declared != header:
        raise CheckError(f"{path}: module header and port declarations differ "
                         f"({sorted(header ^ declared)[:5]})")
    return ports, ranges


def bus_ranges(names):
    bits = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
    return bits


# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

def read_figures(path):
    figures = {"clocks": {}, "constant": set(), "unchecked": set(), "load": {}, "output": {}, "through": {},
               "setup": {}, "hold": {}, "insertion": {}}
    corner = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "corner":
                corner = fields[1]
            elif kind == "clock":
                figures["clocks"][fields[1]] = fields[2]
            elif kind in ("constant", "unchecked"):
                figures[kind].add(fields[1])
            elif kind == "load":
                figures["load"][fields[1]] = float(fields[2])
            elif kind in ("output", "through"):
                port, related, edge, side, value = fields[1:]
                figures[kind][(port, related, edge, side)] = float(value)
            elif kind in ("setup", "hold"):
                port, capture, edge, value = fields[1:]
                figures[kind][(port, capture, edge)] = float(value)
            elif kind == "insertion":
                port, edge, side, value = fields[1:]
                figures[kind][(port, edge, side)] = float(value)
            else:
                raise ValueError(kind)
        except ValueError:
            raise CheckError(f"{path}: line {number} cannot be read: {line}")
    if corner is None:
        raise CheckError(f"{path}: no corner line")
    return corner, figures


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The report file gets every failure; the console gets the tables and the
# first failures only, since a bad view can fail on every port.
class Report:
    shown = 20

    def __init__(self, path):
        self.failures = []
        self.lines = []
        self.path = path

    def say(self, line):
        self.lines.append(line)
        print(line)

    def fail(self, message):
        self.failures.append(f"FAIL {message}")

    def worst(self, corner, rows):
        self.say(f"\n{corner}: worst difference, view less layout, by arc")
        self.say(f"  {'arc':<14} {'arcs':>5} {'over':>5} {'worst ps':>9}  {'view ns':>8} {'layout ns':>9}  port")
        groups = {}
        for kind, side, key, given, measured, difference in rows:
            label = f"{kind} {side}".strip()
            count, over, worst = groups.get(label, (0, 0, None))
            if worst is None or abs(difference) > abs(worst[-1]):
                worst = (key, given, measured, difference)
            groups[label] = (count + 1, over + (abs(difference) > TOLERANCE_NS), worst)
        for label, (count, over, (key, given, measured, difference)) in sorted(groups.items()):
            self.say(f"  {label:<14} {count:>5} {over:>5} {difference * 1000:>+9.1f}  {given:>8.4f} {measured:>9.4f}  "
                     f"{' '.join(key)}")

    def close(self, verdict):
        if self.failures:
            print()
            print("\n".join(self.failures[:self.shown]))
            if len(self.failures) > self.shown:
                print(f"... {len(self.failures) - self.shown} more in {self.path}")
        print(verdict)
        lines = self.lines + [""] + self.failures + [verdict] if self.failures else self.lines + [verdict]
        self.path.write_text("\n".join(lines) + "\n")


class Silent:
    def fail(self, message):
        pass


def check_pins(lef, netlist, netlist_ranges, views, layout_clocks, report):
    signals = {name: pin["direction"] for name, pin in lef.items() if pin["use"] not in SUPPLY_USES}
    supplies = {name for name, pin in lef.items() if pin["use"] in SUPPLY_USES}
    lef_buses = bus_ranges(signals)

    def compare(label, pins, ranges):
        for name in sorted(signals.keys() - pins.keys()):
            report.fail(f"pins: {label} lacks LEF pin {name}")
        for name in sorted(pins.keys() - signals.keys() - supplies):
            report.fail(f"pins: {label} has {name}, which the LEF does not")
        for name in sorted(signals.keys() & pins.keys()):
            if pins[name] != signals[name]:
                report.fail(f"pins: {name} is {pins[name]} in {label}, {signals[name]} in the LEF")
        for bus, bits in sorted(lef_buses.items()):
            if bus not in ranges:
                report.fail(f"pins: {label} has no bus {bus}")
                continue
            high, low = ranges[bus]
            if len(bits) != abs(high - low) + 1 or {high, low} != {max(bits), min(bits)}:
                report.fail(f"pins: bus {bus} is [{high}:{low}] in {label}, "
                            f"{len(bits)} bits from {min(bits)} to {max(bits)} in the LEF")
        for bus in sorted(ranges.keys() - lef_buses.keys()):
            report.fail(f"pins: {label} has bus {bus}, which the LEF does not")

    compare("the netlist", netlist, netlist_ranges)
    for view in views:
        pins = {name: pin["direction"] for name, pin in view.pins.items()}
        compare(view.path.name, pins, view.buses)
        for name in sorted(supplies - pins.keys()):
            report.fail(f"pins: {view.path.name} lacks supply pin {name}")
        for name in sorted(supplies & pins.keys()):
            if view.pins[name]["timing"]:
                report.fail(f"pins: supply pin {name} carries timing in {view.path.name}")
        if view.clocks != set(layout_clocks):
            report.fail(f"pins: {view.path.name} marks {sorted(view.clocks)} as clocks, "
                        f"the constraints {sorted(layout_clocks)}")
    report.say(f"pins: {len(signals)} signal and {len(supplies)} supply pins in the LEF, "
               f"{len(netlist)} netlist ports, clocks {', '.join(sorted(layout_clocks))}")


# The view's arcs as the top reads them, keyed as the layout's figures
def view_figures(view, figures, report):
    found = {"output": {}, "through": {}, "setup": {}, "hold": {}, "insertion": {}}
    for arc in view.arcs:
        pin, kind, related, tables = arc["pin"], arc["type"], arc["related"], arc["tables"]
        if kind in OUTPUT_ARCS or kind == "combinational":
            if pin not in figures["load"]:
                report.fail(f"{view.path.name}: {pin} has a {kind} arc, but the layout has no such output")
                continue
            # The top loads the pin with its own wire and loads plus the
            # view's pin capacitance; the layout's load is the constraints'.
            load = figures["load"][pin] + view.pins[pin]["capacitance"]
            for edge in ("rise", "fall"):
                table = tables.get(f"cell_{edge}")
                if table is None:
                    report.fail(f"{view.path.name}: {pin} {kind} arc has no cell_{edge}")
                    continue
                if kind == "combinational":
                    found["through"][(pin, related, edge)] = table.at(load)
                else:
                    found["output"][(pin, f"{related}/{OUTPUT_ARCS[kind]}", edge)] = table.at(load)
        elif kind in CHECK_ARCS:
            check, capture = CHECK_ARCS[kind]
            for edge in ("rise", "fall"):
                table = tables.get(f"{edge}_constraint")
                if table is None:
                    report.fail(f"{view.path.name}: {pin} {kind} arc has no {edge}_constraint")
                    continue
                found[check][(pin, f"{related}/{capture}", edge)] = table.at(0.0)
        elif kind in INSERTION_ARCS:
            for edge in ("rise", "fall"):
                table = tables.get(f"cell_{edge}")
                if table is None:
                    report.fail(f"{view.path.name}: {pin} {kind} arc has no cell_{edge}")
                    continue
                found["insertion"][(pin, edge, INSERTION_ARCS[kind])] = table.at(0.0)
        else:
            report.fail(f"{view.path.name}: {pin} has a {kind} arc, which is not compared")
    return found


# Layout figures keyed as the view's arcs, one entry a compared side, with
# each clock named by its source port as the view's related pin is
def layout_keys(figures, kind, sides):
    ports = {clock: port for port, clock in figures["clocks"].items()}
    keyed = {}
    for key, value in figures[kind].items():
        if kind in ("output", "through"):
            port, related, edge, side = key
            if kind == "output":
                clock, launch = related.split("/")
                related = f"{ports.get(clock, clock)}/{launch}"
            if side in sides:
                keyed.setdefault((port, related, edge), {})[side] = value
        elif kind in ("setup", "hold"):
            port, capture, edge = key
            clock, capture_edge = capture.split("/")
            keyed[(port, f"{ports.get(clock, clock)}/{capture_edge}", edge)] = {"": value}
        else:
            keyed[key] = {"": value}
    return keyed


def check_corner(view, corner, figures, report):
    arcs = view_figures(view, figures, report)
    sides = CORNER_SIDES[corner]
    rows = []
    for kind in ("output", "through", "setup", "hold", "insertion"):
        layout = layout_keys(figures, kind, sides)
        if not layout and kind != "through":
            report.fail(f"{corner}: the layout gives no {kind} figure")
        for key in sorted(layout.keys() - arcs[kind].keys()):
            report.fail(f"{corner}: {view.path.name} has no {kind} arc for {' '.join(key)}")
        for key in sorted(arcs[kind].keys() - layout.keys()):
            report.fail(f"{corner}: {view.path.name} has a {kind} arc for {' '.join(key)}, the layout no path")
        for key in sorted(arcs[kind].keys() & layout.keys()):
            for side, measured in layout[key].items():
                given = arcs[kind][key]
                difference = given - measured
                rows.append((kind, side, key, given, measured, difference))
                if abs(difference) > TOLERANCE_NS:
                    report.fail(f"{corner}: {kind} {side} {' '.join(key)}: view {given:.4f} ns, "
                                f"layout {measured:.4f} ns, {difference * 1000:+.1f} ps")
    for port in sorted(figures["constant"] | figures["unchecked"]):
        for kind in ("setup", "hold"):
            if any(key[0] == port for key in arcs[kind]):
                report.fail(f"{corner}: {view.path.name} has a {kind} arc on {port}, where the layout has no check")
    return rows


def check_fast_view(slow, fast, slow_figures, fast_figures, report):
    # Faults in the arcs themselves were reported with each corner.
    slow_arcs = view_figures(slow, slow_figures, Silent())
    fast_arcs = view_figures(fast, fast_figures, Silent())
    worst = None
    for key in sorted(slow_arcs["output"].keys() | fast_arcs["output"].keys()):
        if key not in slow_arcs["output"] or key not in fast_arcs["output"]:
            report.fail(f"fast view: {' '.join(key)} is in one of the ss and ff views only")
            continue
        share = fast_arcs["output"][key] / slow_arcs["output"][key]
        if worst is None or share > worst[0]:
            worst = (share, key)
        if share >= FAST_SHARE:
            report.fail(f"fast view: {' '.join(key)} is {fast_arcs['output'][key]:.4f} ns at ff against "
                        f"{slow_arcs['output'][key]:.4f} ns at ss ({share:.0%}, limit {FAST_SHARE:.0%})")
    if worst is None:
        report.fail("fast view: no clock-to-output arc to compare")
    else:
        report.say(f"\nfast view: clock-to-output at ff at most {worst[0]:.0%} of ss ({' '.join(worst[1])}), "
                   f"limit {FAST_SHARE:.0%}")


# ----------------------------------------------------------------------------
# Layout sessions
# ----------------------------------------------------------------------------

SESSION_SECONDS = 600


def time_layout(views, out, corner, threads, report):
    figures = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    environment = dict(os.environ, VIEWS_CHECK_CORNER=corner, VIEWS_CHECK_VIEWS=str(views),
                       VIEWS_CHECK_THREADS=str(threads), VIEWS_CHECK_OUT=str(figures))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/views_check.tcl"]
    figures.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        with log.open("w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: the layout session ran past {SESSION_SECONDS} s ({log})")
    except OSError as error:
        raise CheckError(f"{corner}: openroad cannot be started: {error}")
    lines = log.read_text().splitlines()
    if result.returncode != 0 or not figures.exists():
        tail = "\n  ".join(lines[-5:])
        raise CheckError(f"{corner}: the layout session failed (exit {result.returncode}, {log}):\n  {tail}")
    report.say(f"{corner}: layout timed in {time.monotonic() - start:.0f} s")
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", default="sector")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    report_path = arguments.out / "report.txt"
    report_path.unlink(missing_ok=True)
    report = Report(report_path)
    try:
        lef = read_lef(arguments.views / f"{arguments.design}.lef", arguments.design)
        netlist, netlist_ranges = read_netlist(arguments.views / f"{arguments.design}.v", arguments.design)
        views = {}
        figures = {}
        for corner in arguments.corners:
            if corner not in CORNER_SIDES:
                raise CheckError(f"no sides are set for corner {corner}")
            views[corner] = LibertyView(arguments.views / f"{arguments.design}_{corner}.lib", arguments.design)
            path = time_layout(arguments.views, arguments.out, corner, arguments.threads, report)
            read_corner, figures[corner] = read_figures(path)
            if read_corner != corner:
                raise CheckError(f"figures of {read_corner} stand in the file of {corner}")
        clocks = figures[arguments.corners[0]]["clocks"]
        if not clocks:
            raise CheckError("the layout has no clock")

        check_pins(lef, netlist, netlist_ranges, views.values(), clocks, report)
        for corner in arguments.corners:
            if figures[corner]["clocks"] != clocks:
                report.fail(f"{corner}: clocks {figures[corner]['clocks']} against {clocks}")
            rows = check_corner(views[corner], corner, figures[corner], report)
            report.worst(corner, rows)
        if {"ss_100C_1v60", "ff_n40C_1v95"} <= views.keys():
            check_fast_view(views["ss_100C_1v60"], views["ff_n40C_1v95"],
                            figures["ss_100C_1v60"], figures["ff_n40C_1v95"], report)
        else:
            report.fail("fast view: the ss and ff views are not both checked")
    except (CheckError, OSError) as error:
        report.close(f"views-check: cannot run: {error}")
        return 2

    report.say(f"\ntolerance {TOLERANCE_NS * 1000:.0f} ps, fast view under {FAST_SHARE:.0%} of the slow one")
    if report.failures:
        report.close(f"views-check: FAIL, {len(report.failures)} items")
        return 1
    report.close("views-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
