#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py : worst port arcs of the block's timing models
# ============================================================================

import argparse
import bisect
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF_CONFIG = ROOT / "signoff" / "trellis_detector.toml"

# Port groups of the interface constraints, each with its clock
GROUPS = [
    ("stream in", "clk", "input", re.compile(r"^(smp_valid|smp_last|smp_data\[\d+\]|dec_ready)$")),
    ("stream out", "clk", "output", re.compile(r"^(smp_ready|dec_valid|dec_last|dec_data\[\d+\])$")),
    ("APB in", "pclk", "input", re.compile(r"^(paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\])$")),
    ("APB out", "pclk", "output", re.compile(r"^(prdata\[\d+\]|pready|pslverr)$")),
]
CLOCKS = ["clk", "pclk"]

# Tables are read at this clock and data transition (ps), and outputs at the
# load that the functional SDC puts on them
TRANSITION = 20.0

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    items = tokens(text)
    position = 0
    root = Group("root", "")
    stack = [root]
    while position < len(items):
        word = items[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
            position += 1
            continue
        following = items[position + 1] if position + 1 < len(items) else ""
        if following == ":":
            stack[-1].attributes[word] = unquote(items[position + 2])
            position += 3
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if following != "(":
            raise LibertyError(f"unexpected '{word}'")
        close = items.index(")", position)
        arguments = [unquote(item) for item in items[position + 2:close] if item != ","]
        position = close + 1
        if position < len(items) and items[position] == "{":
            group = Group(word, arguments[0] if arguments else "")
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.setdefault(word, []).append(arguments)
            if position < len(items) and items[position] == ";":
                position += 1
    if len(stack) != 1:
        raise LibertyError("unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


# ============================================================================
# Tables
# ============================================================================

def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    fraction = min(max((point - low) / (high - low), 0.0), 1.0)
    return values[index - 1] + fraction * (values[index] - values[index - 1])


def table_value(table, templates, point):
    """Value of a table at a point given by variable name."""
    rows = [numbers(row) for row in table.complex["values"][0]]
    if table.name == "scalar":
        return rows[0][0]
    template = templates[table.name]
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        axes.append((variable, numbers(index[0][0])))
    if len(axes) == 1:
        variable, axis = axes[0]
        return interpolate(axis, [value for row in rows for value in row], point[variable])
    (first, first_axis), (second, second_axis) = axes
    across = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, across, point[first])


# ============================================================================
# Ports
# ============================================================================

def cell_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            name = pin.name if "[" in pin.name else f"{bus.name}[{pin.name}]"
            pins[name] = pin
    return pins


def arc_values(pin, clock, timing_types, templates, point, early):
    """Worst rise or fall value of the pin's arcs of these types against the clock."""
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        if timing.attributes.get("timing_type") not in timing_types:
            continue
        # Early times stand in the arcs with an sdf_cond
        if ("sdf_cond" in timing.attributes) != early:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found.append(table_value(table, templates, point))
    return found


def output_loads(sdc_path):
    loads = {}
    pattern = re.compile(r"^set_load -pin_load ([-0-9.eE]+) \[get_ports \{?([^}\]]+?)\}?\]", re.M)
    for value, name in pattern.findall(Path(sdc_path).read_text()):
        loads[name.strip()] = float(value)
    return loads


def unread_inputs(config_path):
    config = tomllib.loads(Path(config_path).read_text())
    names = set()
    for allowed in config.get("allow", []):
        if allowed.get("what") == "unread_input":
            names.update(allowed.get("names", []))
    return names


def model_rows(path, loads, unread):
    library = parse(Path(path).read_text())
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, one expected")
    cell = cells[0]
    pins = cell_pins(cell)
    time_unit = library.attributes.get("time_unit", "")
    if time_unit != "1ps":
        raise LibertyError(f"time unit {time_unit}, 1ps expected")

    rows = []
    problems = []
    for group, clock, direction, pattern in GROUPS:
        members = sorted(name for name in pins if pattern.match(name))
        if not members:
            problems.append(f"{group}: no pin")
            continue
        if direction == "input":
            checks = [("setup", {"setup_rising"}, False, max), ("hold", {"hold_rising"}, False, max)]
        else:
            checks = [("clock to output, late", {"rising_edge"}, False, max),
                      ("clock to output, early", {"rising_edge"}, True, min)]
        for label, types, early, worst in checks:
            results = []
            missing = []
            for name in members:
                point = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
                         "input_net_transition": TRANSITION,
                         "total_output_net_capacitance": loads.get(name, 0.0)}
                values = arc_values(pins[name], clock, types, templates, point, early)
                if values:
                    results.append((worst(values), name))
                elif name not in unread:
                    missing.append(name)
            if missing:
                problems.append(f"{group}: {len(missing)} pins without a {label} arc against {clock}, "
                                f"first {', '.join(missing[:3])}")
            if not results:
                continue
            value, name = worst(results)
            rows.append((group, clock, label, name, f"{value:.1f} ps", f"{len(results)} of {len(members)}"))

    for clock in CLOCKS:
        if clock not in pins or "capacitance" not in pins[clock].attributes:
            problems.append(f"clock pin {clock} has no capacitance")
            continue
        rows.append(("clock pin", clock, "capacitance", clock,
                     f"{float(pins[clock].attributes['capacitance']):.2f} fF", ""))

    if "cell_leakage_power" not in cell.attributes:
        problems.append("the cell has no leakage")
    else:
        unit = library.attributes.get("leakage_power_unit", "")
        scale = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0, "1W": 1e3}.get(unit)
        if scale is None:
            problems.append(f"leakage unit {unit} not understood")
        else:
            leakage = float(cell.attributes["cell_leakage_power"]) * scale
            rows.append(("cell", "", "leakage", cell.name, f"{leakage:.3f} mW", ""))
    return library.name, rows, problems


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="worst port arcs of the block's Liberty models")
    parser.add_argument("models", nargs="+", help="Liberty files written for the block")
    parser.add_argument("--sdc", required=True, help="functional SDC of the views, for the output loads")
    parser.add_argument("--config", default=str(SIGNOFF_CONFIG), help="sign-off configuration, for unread inputs")
    options = parser.parse_args()

    try:
        loads = output_loads(options.sdc)
        unread = unread_inputs(options.config)
    except (OSError, tomllib.TOMLDecodeError) as fault:
        print(f"liberty_arcs: {fault}")
        return 2
    if not loads:
        print(f"liberty_arcs: no port load in {options.sdc}")
        return 2

    failed = 0
    print(f"Worst port arcs, read at {TRANSITION:.0f} ps transition on clock and data pins and at the")
    print(f"output loads of {Path(options.sdc).name}. Setup and hold are the largest requirement;")
    print("clock to output is the latest late arc and the earliest early arc.")
    for path in options.models:
        print()
        try:
            name, rows, problems = model_rows(path, loads, unread)
        except (OSError, LibertyError, KeyError, ValueError, IndexError) as fault:
            print(f"FAIL {path}: cannot read the model: {fault}")
            failed += 1
            continue
        print(f"{name} ({Path(path).name})")
        print(f"  {'ports':<12} {'clock':<6} {'arc':<24} {'pin':<16} {'value':>12} {'pins':>10}")
        for row in rows:
            print(f"  {row[0]:<12} {row[1]:<6} {row[2]:<24} {row[3]:<16} {row[4]:>12} {row[5]:>10}")
        for problem in problems:
            print(f"  FAIL {problem}")
        failed += bool(problems)
    if unread:
        print()
        print(f"Inputs that the design leaves unread, without arcs: {', '.join(sorted(unread))}")
    print()
    print(f"{'FAIL' if failed else 'PASS'}: {len(options.models) - failed} of {len(options.models)} models complete")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
