#!/usr/bin/env python3
"""Count the cells of a flat netlist or a DEF by unit, with taps, fill, the clock tree and the flow's buffers apart."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_layout import lef_macros  # noqa: E402
from netlist import Netlist  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# NAMES
# Synthesis keeps every register and every instantiated cell under its hierarchical name and leaves the rest
# of the logic unnamed. Timing repair renames the logic that it restructures (remap), which stays unit logic.
UNNAMED = re.compile(r"^(_\d+_|remap\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|cts)_?\w*$")
PORT_BUFFERS = re.compile(r"^(input|output)\d+$")
REPAIR_BUFFERS = re.compile(r"^(rebuffer|hold|load_slew|split|wire|max_length|max_cap|delaybuf|clone)\d+$")
REGISTERS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SEPARATOR = re.compile(r"[./]")

FLOW_ROWS = [("clock", "clock tree"), ("port", "port buffers"), ("repair", "repair buffers")]


class ParseError(Exception):
    pass


# LIBRARY

def read_library(paths):
    """Class and pin directions of every LEF macro, pins by their name without a bit index.

    Taps, end caps, fill and decap are told apart as the layout check tells them, by LEF class or name.
    """
    try:
        macros = lef_macros(paths)
    except (AttributeError, ValueError) as error:
        raise ParseError(f"LEF not understood: {error}") from error
    for macro in macros.values():
        macro["directions"] = {re.sub(r"\[\d+\]$", "", pin): direction for pin, direction in macro["pins"].items()}
    return macros


def kit_lefs(folder):
    return sorted(Path(folder).glob("*.lef")) if folder else []


# DEF

def read_def(path):
    """Instances and net terminals of a DEF, every component and net statement understood or an error."""
    instances, nets = [], []
    declared = {}
    section, statement = None, ""
    design = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if section is None:
                if re.match(r"DESIGN \S+ ;", line):
                    design = True
                match = re.match(r"(COMPONENTS|NETS) (\d+) ;$", line)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if line == f"END {section}":
                if statement:
                    raise ParseError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            statement = f"{statement} {line}" if statement else line
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)[ ;]", statement)
                if not match:
                    raise ParseError(f"line {number}: component not understood: {statement[:80]}")
                instances.append((unescape(match.group(1)), match.group(2)))
            else:
                match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(\+.*)?;$", statement)
                if not match:
                    raise ParseError(f"line {number}: net not understood: {statement[:80]}")
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                nets.append((unescape(match.group(1)), [(unescape(a), unescape(b)) for a, b in terms]))
            statement = ""
    if not design:
        raise ParseError("no DESIGN statement")
    if section is not None:
        raise ParseError(f"{section} has no END")
    if "COMPONENTS" not in declared:
        raise ParseError("no COMPONENTS section")
    if len(instances) != declared["COMPONENTS"]:
        raise ParseError(f"COMPONENTS declares {declared['COMPONENTS']} and holds {len(instances)}")
    if "NETS" in declared and len(nets) != declared["NETS"]:
        raise ParseError(f"NETS declares {declared['NETS']} and holds {len(nets)}")

    # Every terminal of a net, ports left out
    pins = defaultdict(list)
    for net, terms in nets:
        for instance, pin in terms:
            if instance != "PIN":
                pins[instance].append((pin, net))
    return [(name, master, pins.get(name, [])) for name, master in instances]


def unescape(name):
    return name.replace("\\", "")


# VERILOG

def read_verilog(path, top):
    """Instances of one flat module, each pin joined to its bit-level nets."""
    try:
        design = Netlist(path, top)
    except (ValueError, IndexError, KeyError, StopIteration) as error:
        raise ParseError(str(error) or type(error).__name__) from error

    # Assignments join bits into one net
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in design.assigns:
        if not right.startswith("const"):
            parent[root(left)] = root(right)

    found = []
    for name, (master, pins) in design.instances.items():
        terms = [(pin, root(bit)) for pin, bits in pins.items() for bit in bits if not bit.startswith("const")]
        found.append((name, master, terms))
    return found


def read_design(path, top=None):
    if not Path(path).is_file():
        raise ParseError("no such file")
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    if re.search(r"^\s*(VERSION|DESIGN|DIVIDERCHAR|BUSBITCHARS)\b", head, re.M):
        return read_def(path)
    if re.search(r"\bmodule\b", head):
        return read_verilog(path, top)
    raise ParseError("neither a DEF nor a Verilog netlist")


# CLASSES AND UNITS

def unit_of(name):
    return SEPARATOR.split(name, 1)[0]


def group_of(unit):
    return re.sub(r"_\d+$", "_*", unit)


def classify(instances, macros):
    unknown = sorted({master for _, master, _ in instances if master not in macros})
    if unknown:
        raise ParseError(f"masters not in the LEF files ({len(unknown)}), such as {', '.join(unknown[:3])}")

    cells = []
    for name, master, terms in instances:
        macro = macros[master]
        if macro["fill"]:
            kind = "fill"
        elif macro["tap"]:
            kind = "tap"
        elif macro["block"]:
            kind = "macro"
        elif CLOCK_TREE.match(name):
            kind = "clock"
        elif PORT_BUFFERS.match(name):
            kind = "port"
        elif REPAIR_BUFFERS.match(name):
            kind = "repair"
        elif UNNAMED.match(name):
            kind = "unnamed"
        else:
            kind = "unit"
        outputs = [net for pin, net in terms if macro["directions"].get(pin) == "OUTPUT"]
        inputs = [net for pin, net in terms if macro["directions"].get(pin) != "OUTPUT"]
        cells.append({"name": name, "master": master, "kind": kind, "inputs": inputs, "outputs": outputs})
    return cells


def attribute(cells):
    """Give every unnamed cell the unit of its nearest named cells, downstream first, then upstream.

    Named cells and the macros inside a unit are the anchors. A block placed whole at this level (a slice at
    the top) belongs to no unit and stops the search. Buffers and the clock tree pass it on. Where the nearest
    anchors belong to several units, the unit with most paths at that distance wins, then the first by name.
    """
    driver, loads = {}, defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["outputs"]:
            driver[net] = index
        for net in cell["inputs"]:
            loads[net].append(index)

    label = {}
    for index, cell in enumerate(cells):
        if cell["kind"] == "unit" or (cell["kind"] == "macro" and SEPARATOR.search(cell["name"])):
            label[index] = unit_of(cell["name"])
    passing = {"unnamed", "clock", "port", "repair"}

    def spread(frontier, neighbours):
        reached = []
        while frontier:
            votes = defaultdict(Counter)
            for index in frontier:
                for other in neighbours(index):
                    if other not in label and cells[other]["kind"] in passing:
                        votes[other][label[index]] += 1
            frontier = []
            for other, count in votes.items():
                label[other] = min(count, key=lambda unit: (-count[unit], unit))
                frontier.append(other)
                reached.append(other)
        return reached

    def upstream(index):
        return [driver[net] for net in cells[index]["inputs"] if net in driver]

    def downstream(index):
        return [load for net in cells[index]["outputs"] for load in loads.get(net, [])]

    by_fanout = spread(sorted(label), upstream)
    by_fanin = spread(sorted(label), downstream)
    method = {}
    for index in by_fanout:
        method[index] = "fan-out"
    for index in by_fanin:
        method[index] = "fan-in"
    return label, method


# TABLE

def count(cells):
    label, method = attribute(cells)
    units = defaultdict(lambda: {"copies": set(), "registers": 0, "cells": 0})
    rows = Counter()
    macros = Counter()
    unattributed = 0
    ways = Counter()
    for index, cell in enumerate(cells):
        kind = cell["kind"]
        if kind == "macro":
            macros[cell["master"]] += 1
            continue
        if kind in ("unit", "unnamed"):
            unit = label.get(index)
            if unit is None:
                unattributed += 1
                continue
            if kind == "unnamed":
                ways[method[index]] += 1
            entry = units[group_of(unit)]
            entry["copies"].add(unit)
            entry["cells"] += 1
            entry["registers"] += bool(REGISTERS.match(cell["master"]))
        else:
            rows[kind] += 1
    return units, rows, macros, unattributed, ways


def report(path, units, rows, macros, unattributed, ways):
    lines = [f"cells of {path} by unit", ""]
    header = f"{'unit':<24} {'copies':>6} {'registers':>10} {'other':>8} {'cells':>8}"
    lines += [header, "-" * len(header)]
    own = 0
    for group in sorted(units, key=lambda g: (-units[g]["cells"], g)):
        entry = units[group]
        own += entry["cells"]
        lines.append(f"{group:<24} {len(entry['copies']):>6} {entry['registers']:>10,} "
                     f"{entry['cells'] - entry['registers']:>8,} {entry['cells']:>8,}")
    if unattributed:
        own += unattributed
        lines.append(f"{'(no unit reached)':<24} {'':>6} {'':>10} {'':>8} {unattributed:>8,}")
    lines.append("-" * len(header))
    lines.append(f"{'units':<24} {'':>6} {'':>10} {'':>8} {own:>8,}")
    for kind, title in FLOW_ROWS:
        own += rows[kind]
        lines.append(f"{title:<24} {'':>6} {'':>10} {'':>8} {rows[kind]:>8,}")
    lines.append(f"{'own cells':<24} {'':>6} {'':>10} {'':>8} {own:>8,}")
    lines.append(f"{'taps and end caps':<24} {'':>6} {'':>10} {'':>8} {rows['tap']:>8,}")
    lines.append(f"{'own cells with taps':<24} {'':>6} {'':>10} {'':>8} {own + rows['tap']:>8,}")
    lines.append("")
    lines.append(f"not counted: {rows['fill']:,} fill and decap cells; macros "
                 + (", ".join(f"{macros[m]} x {m}" for m in sorted(macros)) or "none"))
    lines.append(f"unnamed cells placed by connectivity: {ways['fan-out']:,} by fan-out, {ways['fan-in']:,} by fan-in, "
                 f"{unattributed:,} reach no unit")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--top", help="module to count in a netlist (default: the first)")
    parser.add_argument("--kit", default=str(PLATFORM / "lef"), help="folder whose LEF files are read (default: "
                        "the platform's)")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files, such as a placed block's abstract")
    args = parser.parse_args(argv)

    try:
        lefs = kit_lefs(args.kit) + [Path(p) for p in args.lef]
        missing = [str(p) for p in lefs if not p.is_file()]
        if missing or not lefs:
            raise ParseError(f"LEF files missing: {', '.join(missing)}" if missing else "no LEF file in the kit folder")
        macros = read_library(lefs)
        cells = classify(read_design(args.design, args.top), macros)
    except ParseError as error:
        print(f"cell count: cannot read {args.design}: {error}", file=sys.stderr)
        return 1
    if not cells:
        print(f"cell count: {args.design} holds no instance", file=sys.stderr)
        return 1
    print(report(args.design, *count(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
