#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KINDS = {"physical", "logic", "clock", "register", "macro"}
POWER_COLUMNS = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_COLUMNS = ["instance", "cell", "pin", "density_per_s", "duty", "clock_slew_ps"]
TREE_COLUMNS = ["net", "driver", "load", "pin"]
SUMMARY_COLUMNS = ["pass", "instances", "internal_w", "switching_w", "leakage_w", "total_w"]
GATE_CELLS = ["ICGx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R"]
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
SIGNOFF_TOLERANCE = 0.005
TIMER_TOLERANCE = 1e-4


class InputError(Exception):
    pass


# TABLES
def read_table(path, columns, numeric):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            for column in numeric:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise InputError(f"{path}:{number} {column} is not a number: {row[column]!r}")
                if not math.isfinite(row[column]):
                    raise InputError(f"{path}:{number} {column} is not finite")
            rows.append(row)
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def read_powers(path, expected_count, expected_total):
    rows = read_table(path, POWER_COLUMNS, POWER_COLUMNS[3:])
    powers = {}
    for row in rows:
        if row["kind"] not in KINDS:
            raise InputError(f"{path}: unknown kind {row['kind']!r} of {row['instance']}")
        if row["instance"] in powers:
            raise InputError(f"{path}: {row['instance']} is listed twice")
        powers[row["instance"]] = row
    if len(powers) != expected_count:
        raise InputError(f"{path} has {len(powers)} instances, the timer reported {expected_count}")
    total = sum(row["total_w"] for row in rows)
    if abs(total - expected_total) > TIMER_TOLERANCE * expected_total:
        raise InputError(f"{path} sums to {total * 1e3:.4f} mW, the timer reported {expected_total * 1e3:.4f} mW")
    return powers


# REGISTER NAMES
# u_pipe.drain_wait\[3\]$_SDFFE_PP0P_ is bit 3 of u_pipe.drain_wait in unit u_pipe
def register_name(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_name(instance):
    parts = re.split(r"[./]", instance.replace("\\", ""), maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.arguments and group.arguments[0] == name:
                return group
        return None

    def value(self, name, default=None):
        value = self.attributes.get(name, default)
        return value.strip('"') if isinstance(value, str) else value


def parse_group(tokens, position, group):
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            group.attributes[name] = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise InputError(f"Liberty: unexpected {tokens[position]!r} after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            child = Group(name, arguments)
            position = parse_group(tokens, position + 1, child)
            group.groups.append(child)
        else:
            group.attributes[name] = arguments
            if tokens[position] == ";":
                position += 1
    return position + 1


def read_liberty(paths, cell_names):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise InputError(f"{path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            tokens = liberty_tokens(handle.read())
        if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
            raise InputError(f"{path} does not start with a library group")
        library = Group("library", [tokens[2]])
        parse_group(tokens + ["}"], 5, library)
        for cell in library.children("cell"):
            if cell.arguments[0] in cell_names:
                cells[cell.arguments[0]] = (library, cell)
    return cells


# Liberty function and when expressions: ! and ' invert, * & and juxtaposition are and, ^ is xor, + | are or
def evaluate(expression, state):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&^+|()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = parse_xor() or value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value = value != parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = parse_not() and value
        return value

    def parse_not():
        if peek() == "!":
            take()
            return not parse_not()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise InputError(f"Liberty: unbalanced expression {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in state:
            value = bool(state[token])
        else:
            raise InputError(f"Liberty: {token} of {expression!r} has no state")
        while peek() == "'":
            take()
            value = not value
        return value

    value = parse_or()
    if position != len(tokens):
        raise InputError(f"Liberty: cannot parse {expression!r}")
    return value


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    fraction = (point - low) / (high - low)
    return values[index] + fraction * (values[index + 1] - values[index])


# Value of a power table at an input slew and an output load, by the table's template variables
def table_value(library, table, slew, load):
    rows = [[float(number) for number in row.split(",")] for row in table.attributes["values"]]
    if table.arguments[0] == "scalar":
        return rows[0][0]
    template = library.child("power_lut_template", table.arguments[0])
    if template is None:
        raise InputError(f"Liberty: no template {table.arguments[0]}")
    points = {"input_transition_time": slew, "total_output_net_capacitance": load}
    axes = []
    for number in (1, 2):
        variable = template.value(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes[f"index_{number}"]
        axes.append(([float(value) for value in index[0].split(",")], points[variable]))
    if len(axes) == 1:
        flat = [row[0] for row in rows] if len(rows) > 1 else rows[0]
        return interpolate(axes[0][0], flat, axes[0][1])
    (axis1, point1), (axis2, point2) = axes
    return interpolate(axis1, [interpolate(axis2, row, point2) for row in rows], point1)


def state_share(when, states):
    if when is None:
        return 1.0
    return sum(evaluate(when, state) for state in states) / len(states)


# Energy of one rise and one fall of an input pin, each power group weighted by the share of the cycle
# in which its condition holds, as the timer weights it. Groups of both supply pins are summed.
def input_energy(library, cell, pin_name, states, slew):
    energy = 0.0
    for group in cell.child("pin", pin_name).children("internal_power"):
        share = state_share(group.value("when"), states)
        for table in group.groups:
            if table.kind in ("rise_power", "fall_power"):
                energy += share * table_value(library, table, slew, 0.0)
    return energy


# Energy of an output's rise and fall per cycle, with the groups of one supply pin weighted to sum to one
def output_energy(library, cell, pin_name, states, slew, load, transitions):
    groups = cell.child("pin", pin_name).children("internal_power")
    shares = defaultdict(float)
    for group in groups:
        shares[group.value("related_pg_pin")] += state_share(group.value("when"), states)
    energy = 0.0
    for group in groups:
        total = shares[group.value("related_pg_pin")]
        if total == 0.0:
            continue
        weight = state_share(group.value("when"), states) / total
        for table in group.groups:
            if table.kind in ("rise_power", "fall_power"):
                energy += weight * table_value(library, table, slew, load) * transitions / 2
    return energy


def leakage(cell, states):
    conditional = [group for group in cell.children("leakage_power") if group.value("when")]
    if not conditional:
        return sum(float(group.value("value")) for group in cell.children("leakage_power"))
    return sum(float(group.value("value")) * state_share(group.value("when"), states) for group in conditional)


def unconditional_leakage(cell):
    return sum(float(group.value("value")) for group in cell.children("leakage_power") if not group.value("when"))


def pin_capacitance(cell, pin_name):
    pin = cell.child("pin", pin_name)
    return {key: float(pin.value(key)) for key in ("capacitance", "rise_capacitance", "fall_capacitance")}


def gate_pins(cell):
    clock = enable = output = None
    for pin in cell.children("pin"):
        if pin.value("clock_gate_clock_pin") == "true":
            clock = pin.arguments[0]
        elif pin.value("clock_gate_enable_pin") == "true":
            enable = pin.arguments[0]
        elif pin.value("clock_gate_out_pin") == "true":
            output = pin.arguments[0]
    if not (clock and enable and output):
        raise InputError(f"Liberty: {cell.arguments[0]} has no clock gate pins")
    test = next((pin.arguments[0] for pin in cell.children("pin") if pin.value("clock_gate_test_pin") == "true"), None)
    return clock, enable, output, test


def liberty_figures(paths, slew, load, frequency):
    cells = read_liberty(paths, set(GATE_CELLS + [FLOP_CELL]))
    if GATE_CELLS[0] not in cells or FLOP_CELL not in cells:
        raise InputError(f"Liberty: {GATE_CELLS[0]} or {FLOP_CELL} is not in {' '.join(map(str, paths))}")
    figures = {"clock_slew_ps": slew, "gate_load_ff": load, "gates": [], "flop": None}
    for name in GATE_CELLS:
        if name not in cells:
            continue
        library, cell = cells[name]
        clock, enable, output, test = gate_pins(cell)

        # Half-cycle states with the clock low and high, and the test enable low
        def states(open_gate):
            result = []
            for clock_level in (0, 1):
                state = {clock: clock_level, enable: int(open_gate), output: clock_level if open_gate else 0}
                if test:
                    state[test] = 0
                result.append(state)
            return result

        closed = input_energy(library, cell, clock, states(False), slew)
        open_clock = input_energy(library, cell, clock, states(True), slew)
        open_output = output_energy(library, cell, output, states(True), slew, load, 2)
        figures["gates"].append({
            "cell": name,
            "closed_fj_per_cycle": closed,
            "open_fj_per_cycle": open_clock + open_output,
            "open_clock_pin_fj": open_clock,
            "open_output_fj": open_output,
            "closed_uw": closed * frequency * 1e-9,
            "open_uw": (open_clock + open_output) * frequency * 1e-9,
            "clock_pin_ff": pin_capacitance(cell, clock),
            "leakage_closed_pw": leakage(cell, states(False)),
            "leakage_open_pw": leakage(cell, states(True)),
            "leakage_unconditional_pw": unconditional_leakage(cell),
        })

    # Held data: scan enable low and the output equal to D, for each D and scan input
    library, cell = cells[FLOP_CELL]
    held = []
    for data in (0, 1):
        for scan_in in (0, 1):
            state = {"D": data, "SE": 0, "SI": scan_in, "QN": 1 - data, "Q": data}
            held.append(input_energy(library, cell, "CLK", [dict(state, CLK=0), dict(state, CLK=1)], slew))
    figures["flop"] = {
        "cell": FLOP_CELL,
        "clock_pin_fj_per_cycle": statistics.mean(held),
        "clock_pin_fj_min": min(held),
        "clock_pin_fj_max": max(held),
        "clock_pin_uw": statistics.mean(held) * frequency * 1e-9,
        "clock_pin_ff": pin_capacitance(cell, "CLK"),
    }
    return figures


# CLOCK NETWORK BY UNIT
# Each clock cell goes to the unit that holds more than half of the register and memory clock pins below
# it. The trunk and mixed branches stay shared.
def clock_by_unit(tree_rows, activity):
    loads = defaultdict(list)
    for row in tree_rows:
        if row["load"] not in activity:
            raise InputError(f"clock tree names {row['load']}, which is not in the instance table")
        loads[row["driver"]].append(row["load"])
    sinks = {}

    def sinks_below(name, path):
        if name in sinks:
            return sinks[name]
        if name in path:
            raise InputError(f"clock tree has a loop through {name}")
        counts = defaultdict(int)
        for load in loads.get(name, []):
            if activity[load]["kind"] == "clock":
                for unit, count in sinks_below(load, path | {name}).items():
                    counts[unit] += count
            else:
                counts[unit_name(load)] += 1
        sinks[name] = counts
        return counts

    by_unit = defaultdict(float)
    for name, row in activity.items():
        if row["kind"] != "clock":
            continue
        counts = sinks_below(name, frozenset())
        total = sum(counts.values())
        unit, count = max(counts.items(), key=lambda item: item[1]) if counts else ("shared", 0)
        by_unit[unit if total and count > total / 2 else "shared"] += row["total_w"]
    return by_unit


# BREAKDOWN
def breakdown(arguments):
    tables = Path(arguments.tables)
    summary = {row["pass"]: row for row in read_table(tables / "summary.tsv", SUMMARY_COLUMNS, SUMMARY_COLUMNS[1:])}
    for name in ("activity", "zero_data"):
        if name not in summary:
            raise InputError(f"{tables / 'summary.tsv'} has no {name} pass")
    activity = read_powers(tables / "instances.tsv", int(summary["activity"]["instances"]),
                           summary["activity"]["total_w"])
    zero_data = read_powers(tables / "clock_pins.tsv", int(summary["zero_data"]["instances"]),
                            summary["zero_data"]["total_w"])
    if activity.keys() != zero_data.keys():
        missing = sorted(activity.keys() ^ zero_data.keys())
        raise InputError(f"the two passes differ in {len(missing)} instances, such as {missing[0]}")
    for name, row in activity.items():
        if zero_data[name]["kind"] != row["kind"]:
            raise InputError(f"{name} is {row['kind']} in one pass and {zero_data[name]['kind']} in the other")

    outputs = defaultdict(list)
    for row in read_table(tables / "registers.tsv", REGISTER_COLUMNS, ["density_per_s", "duty", "clock_slew_ps"]):
        outputs[row["instance"]].append(row)
    registers = sorted(name for name, row in activity.items() if row["kind"] == "register")
    if set(registers) != outputs.keys():
        missing = sorted(set(registers) ^ outputs.keys())
        raise InputError(f"the register output table and the instance table differ in {len(missing)} registers, "
                         f"such as {missing[0]}")
    tree = read_table(tables / "clock_tree.tsv", TREE_COLUMNS, [])

    limits_path = Path(arguments.limits)
    if not limits_path.is_file():
        raise InputError(f"{limits_path} is missing")
    macro_mw = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
    frequency = arguments.clock_mhz * 1e6

    # Groups
    def total(kind, column="total_w", rows=activity):
        return sum(row[column] for row in rows.values() if row["kind"] == kind) * 1e3

    clock_pins = total("register", "internal_w", zero_data)
    macro_cells = defaultdict(int)
    for row in activity.values():
        if row["kind"] == "macro":
            macro_cells[row["cell"]] += 1
    unknown = sorted(cell for cell in macro_cells if cell not in macro_mw)
    if unknown:
        raise InputError(f"{limits_path} has no power.macro_mw for {', '.join(unknown)}")
    groups = {
        "clock_network": total("clock"),
        "register_clock_pins": clock_pins,
        "other_sequential": total("register") - clock_pins,
        "combinational": total("logic") + total("physical"),
        "macros_liberty": total("macro"),
        "macros_fixed_estimate": sum(macro_mw[cell] * count for cell, count in macro_cells.items()),
    }
    groups["total"] = sum(groups.values())

    result = {"tables": str(tables), "clock_mhz": arguments.clock_mhz, "groups_mw": groups,
              "macro_instances": dict(macro_cells)}
    if arguments.report:
        report_path = Path(arguments.report)
        if not report_path.is_file():
            raise InputError(f"{report_path} is missing")
        signoff_mw = json.loads(report_path.read_text()).get("figures", {}).get("power_mw")
        if not isinstance(signoff_mw, (int, float)):
            raise InputError(f"{report_path} has no figures.power_mw")
        result["signoff_power_mw"] = signoff_mw
        result["difference_pct"] = 100 * (groups["total"] - signoff_mw) / signoff_mw

    # Registers
    by_register = {}
    for name in registers:
        key = register_name(name)
        entry = by_register.setdefault(key, {"register": key, "unit": unit_name(name), "flops": 0,
                                             "toggles": 0.0, "clock_pin_mw": 0.0, "other_sequential_mw": 0.0})
        pin_rates = [row["density_per_s"] / frequency for row in outputs[name]]
        entry["flops"] += 1
        entry["toggles"] += statistics.mean(pin_rates)
        entry["clock_pin_mw"] += zero_data[name]["internal_w"] * 1e3
        entry["other_sequential_mw"] += (activity[name]["total_w"] - zero_data[name]["internal_w"]) * 1e3
    for entry in by_register.values():
        entry["q_toggles_per_cycle"] = entry.pop("toggles") / entry["flops"]
    register_rows = sorted(by_register.values(), key=lambda entry: -entry["clock_pin_mw"])
    result["registers"] = register_rows

    # Units
    clock_units = clock_by_unit(tree, activity)
    units = {}
    for entry in register_rows:
        unit = units.setdefault(entry["unit"], {"unit": entry["unit"], "flops": 0, "clock_pin_mw": 0.0,
                                                "other_sequential_mw": 0.0})
        unit["flops"] += entry["flops"]
        unit["clock_pin_mw"] += entry["clock_pin_mw"]
        unit["other_sequential_mw"] += entry["other_sequential_mw"]
    for unit, watts in clock_units.items():
        units.setdefault(unit, {"unit": unit, "flops": 0, "clock_pin_mw": 0.0, "other_sequential_mw": 0.0})
    for unit in units.values():
        unit["clock_network_mw"] = clock_units.get(unit["unit"], 0.0) * 1e3
    result["units"] = sorted(units.values(), key=lambda unit: (unit["unit"] == "shared", -unit["clock_pin_mw"]))

    # Liberty
    slews = [row["clock_slew_ps"] for rows in outputs.values() for row in rows]
    result["liberty"] = liberty_figures(arguments.liberty, statistics.median(slews), arguments.gate_load_ff,
                                        frequency)
    flop_clock = [zero_data[name]["internal_w"] for name in registers if activity[name]["cell"] == FLOP_CELL]
    if flop_clock:
        result["liberty"]["flop"]["timer_mean_fj_per_cycle"] = statistics.mean(flop_clock) / frequency * 1e15
    return result


# REPORT
def print_report(result, top):
    groups = result["groups_mw"]
    labels = [
        ("clock_network", "Clock network (buffers, inverters, clock gates)"),
        ("register_clock_pins", "Register clock pins"),
        ("other_sequential", "Other sequential"),
        ("combinational", "Combinational"),
        ("macros_liberty", "Macros, Liberty"),
        ("macros_fixed_estimate", "Macros, fixed estimate"),
        ("total", "Total"),
    ]
    print(f"Power breakdown of {result['tables']}, mW")
    print()
    print(f"{'Group':<50}{'mW':>9}{'share':>8}")
    for key, label in labels:
        print(f"{label:<50}{groups[key]:>9.3f}{100 * groups[key] / groups['total']:>7.1f}%")
    if "signoff_power_mw" in result:
        print(f"{'Sign-off power_mw':<50}{result['signoff_power_mw']:>9.3f}"
              f"{result['difference_pct']:>+7.2f}%")
    print()

    rows = result["registers"]
    print(f"Registers by clock-pin power, {min(top, len(rows))} of {len(rows)}, with output transitions per cycle "
          f"at {result['clock_mhz']:g} MHz")
    print(f"{'Register':<34}{'unit':<10}{'flops':>6}{'Q toggles':>10}{'clock mW':>10}{'other mW':>10}")
    for entry in rows[:top]:
        print(f"{entry['register']:<34}{entry['unit']:<10}{entry['flops']:>6}{entry['q_toggles_per_cycle']:>10.4f}"
              f"{entry['clock_pin_mw']:>10.4f}{entry['other_sequential_mw']:>10.4f}")
    print()

    print("Units (a clock cell counts for the unit that holds more than half of the clock pins below it)")
    print(f"{'Unit':<12}{'flops':>6}{'clock pins mW':>15}{'other seq mW':>14}{'clock network mW':>18}")
    for unit in result["units"]:
        print(f"{unit['unit']:<12}{unit['flops']:>6}{unit['clock_pin_mw']:>15.4f}{unit['other_sequential_mw']:>14.4f}"
              f"{unit['clock_network_mw']:>18.4f}")
    print()

    liberty = result["liberty"]
    print(f"Liberty at the typical corner, clock slew {liberty['clock_slew_ps']:.1f} ps (median at the registers), "
          f"gated clock load {liberty['gate_load_ff']:g} fF")
    for gate in liberty["gates"]:
        capacitance = gate["clock_pin_ff"]
        print(f"{gate['cell']}: closed {gate['closed_fj_per_cycle']:.4f} fJ per cycle ({gate['closed_uw']:.3f} uW), "
              f"open {gate['open_fj_per_cycle']:.4f} fJ ({gate['open_uw']:.3f} uW, of which clock pin "
              f"{gate['open_clock_pin_fj']:.4f} and output {gate['open_output_fj']:.4f}), clock pin "
              f"{capacitance['capacitance']:.4f} fF (rise {capacitance['rise_capacitance']:.4f}, fall "
              f"{capacitance['fall_capacitance']:.4f}), leakage closed {gate['leakage_closed_pw']:.1f} pW, open "
              f"{gate['leakage_open_pw']:.1f} pW, unconditional {gate['leakage_unconditional_pw']:.1f} pW")
    flop = liberty["flop"]
    capacitance = flop["clock_pin_ff"]
    print(f"{flop['cell']}: clock pin {flop['clock_pin_fj_per_cycle']:.4f} fJ per cycle with data held "
          f"({flop['clock_pin_fj_min']:.4f} to {flop['clock_pin_fj_max']:.4f}), {flop['clock_pin_uw']:.3f} uW, "
          f"clock pin {capacitance['capacitance']:.4f} fF; the timer's zero-data pass gives "
          f"{flop.get('timer_mean_fj_per_cycle', float('nan')):.4f} fJ per cycle on average")


def main():
    parser = argparse.ArgumentParser(description="Power by group, register and unit from the timer's tables")
    parser.add_argument("--tables", required=True, help="folder of the timer script's tables")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty with the clock gates and flops")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the total must match")
    parser.add_argument("--clock-mhz", type=float, default=1120.0)
    parser.add_argument("--gate-load-ff", type=float, default=11.52, help="load on a clock gate's output")
    parser.add_argument("--top", type=int, default=40, help="registers printed")
    parser.add_argument("--json", help="file for the full result")
    arguments = parser.parse_args()

    try:
        result = breakdown(arguments)
    except InputError as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1
    print_report(result, arguments.top)
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    if "difference_pct" in result and abs(result["difference_pct"]) > 100 * SIGNOFF_TOLERANCE:
        print(f"Error: the total is {result['difference_pct']:+.2f}% from the sign-off's power_mw, "
              f"beyond {100 * SIGNOFF_TOLERANCE:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
