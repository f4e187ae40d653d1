#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import Library, Netlist, evaluate

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

parser = argparse.ArgumentParser(
    description="Every output of every slice instance reaches the top only through a clamp enabled by iso_en.")
parser.add_argument("netlist", help="synthesized or routed Verilog netlist of hpt_top, slices as instances")
parser.add_argument("--top", default="hpt_top")
parser.add_argument("--slices", default=r"u_slice_\d+", help="instance names of the slices")
parser.add_argument("--slice-rtl", default=ROOT / "rtl" / "hpt_slice.sv", help="source of the slice's port directions")
parser.add_argument("--iso-register", default=r"u_supply_seq[./]iso_q\b", help="name of the sequencer's isolation flop")
parser.add_argument("--test-mode", default="test_mode", help="port that must open every clamp")
parser.add_argument("--core-reset", help="reset port that must close every clamp while low, without a clock")
parser.add_argument("--liberty", nargs="*", help="Liberty files of the cells; default the kit's typical ones")
parser.add_argument("--def", dest="def_file", help="placed DEF of hpt_top, for the clamps' placement")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the slice's size; the kit's cells are read")
args = parser.parse_args()

CLAMP_NAME = re.compile(r"(^|[./])u_clamp_\w+[./].*\bu_clamp_bit$")
CLAMP_CELL = re.compile(r"^(AND2|OR2)x(p5|[0-9]+)_ASAP7_75t_(R|L|SL)$")

violations = []


def violation(text):
    violations.append(text)


# LIBRARY
if args.liberty:
    liberty = args.liberty
else:
    liberty = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib*"))
    liberty = [path for path in liberty if "FAKE" not in path.name]
    liberty += sorted((PLATFORM / "lib" / "NLDM").glob("fake*.lib"))
if not Path(args.netlist).is_file():
    raise SystemExit(f"clamp trace: {args.netlist} is missing")
design = Netlist(args.netlist, args.top)
library = Library(liberty, {cell for cell, _ in design.instances.values()})

# The slice's outputs by name, from its port list
slice_text = Path(args.slice_rtl).read_text()
slice_outputs = set(re.findall(r"^\s*output\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", slice_text, re.M))

# CONNECTIVITY
# Assignments join bits into one net; a constant on the right makes the net constant.
parent = {}


def root(bit):
    while parent.get(bit, bit) != bit:
        parent[bit] = parent.get(parent[bit], parent[bit])
        bit = parent[bit]
    return bit


for left, right in design.assigns:
    left, right = root(left), root(right)
    if left.startswith("const"):
        left, right = right, left
    if left != right:
        parent[left] = right

drivers = defaultdict(list)
sinks = defaultdict(list)
slice_names = re.compile(args.slices + "$")
slices = sorted(name for name in design.instances if slice_names.match(name))


def pin_bits(bits):
    return [(len(bits) - 1 - position, bit) for position, bit in enumerate(bits)]


for name, (cell, pins) in design.instances.items():
    if name in slices:
        outputs = slice_outputs
    else:
        outputs = library.outputs(cell)
        if cell not in library.cells and pins:
            violation(f"cell {cell} of {name} is in no library, so its pins cannot be traced")
    for pin, bits in pins.items():
        for position, bit in pin_bits(bits):
            endpoint = (name, pin, position if len(bits) > 1 else None)
            (drivers if pin in outputs else sinks)[root(bit)].append(endpoint)

for port, direction in design.ports.items():
    span = design.ranges.get(port)
    bits = [f"{port}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [port]
    for bit in bits:
        (drivers if direction == "input" else sinks)[root(bit)].append(("port", bit, None))


def describe(endpoint):
    name, pin, position = endpoint
    if name == "port":
        return f"port {pin}"
    bit = "" if position is None else f"[{position}]"
    return f"{design.instances[name][0]} {name}/{pin}{bit}"


# ENABLE FUNCTION
def cone(bit, leaves, seen):
    """Function of a net as a closure over its leaves: flops, input ports and constants."""
    net = root(bit)
    if net.startswith("const"):
        return lambda values: net == "const1"
    if net in seen:
        raise ValueError(f"combinational loop at {net}")
    found = drivers.get(net, [])
    if len(found) != 1:
        raise ValueError(f"net {net} has {len(found)} drivers")
    name, pin, _ = found[0]
    if name == "port":
        leaves.add(("port", pin))
        return lambda values: values[("port", pin)]
    cell, pins = design.instances[name]
    function = library.cells.get(cell, {}).get(pin, (None, None))[1]
    if cell in library.sequential or name in slices or function is None:
        leaves.add((name, pin))
        inverted = pin.endswith("N")
        return lambda values: values[(name, pin)] != inverted
    inputs = {input_pin: cone(pins[input_pin][0], leaves, seen | {net})
              for input_pin in re.findall(r"[A-Za-z_]\w*", function) if input_pin in pins}
    return lambda values: evaluate(function, {key: value(values) for key, value in inputs.items()})


iso_register = re.compile(args.iso_register)
test_mode = ("port", args.test_mode)
core_reset = ("port", args.core_reset) if args.core_reset else None


def check_enable(clamp, cell, enable_pin, enable_bit):
    leaves = set()
    try:
        function = cone(enable_bit, leaves, frozenset())
    except ValueError as error:
        violation(f"{clamp}: enable not traced ({error})")
        return
    registers = [leaf for leaf in leaves if iso_register.search(leaf[0])]
    others = [leaf for leaf in leaves if leaf not in registers and leaf not in (test_mode, core_reset)]
    if len(registers) != 1 or others:
        names = ", ".join(sorted(f"{name}/{pin}" for name, pin in leaves))
        violation(f"{clamp}: enable {enable_pin} depends on {names or 'constants only'}, not on iso_en alone")
        return
    if test_mode not in leaves:
        violation(f"{clamp}: enable {enable_pin} ignores {args.test_mode}")
        return
    if core_reset and core_reset not in leaves:
        violation(f"{clamp}: enable {enable_pin} ignores {args.core_reset}")
        return

    # AND clamps pass with the enable high, OR clamps with it low. The reset pin low isolates outside test mode.
    passing = cell.startswith("AND")
    for isolate, testing, released in itertools.product((False, True), repeat=3):
        if not core_reset and not released:
            continue
        values = {registers[0]: isolate, test_mode: testing}
        if core_reset:
            values[core_reset] = released
        value = function(values)
        wanted = passing if (testing or (not isolate and released)) else not passing
        if value != wanted:
            violation(f"{clamp}: enable {enable_pin} is {int(value)} with iso_q {int(isolate)}, "
                      f"{args.test_mode} {int(testing)}" + (f" and {args.core_reset} {int(released)}" if core_reset else ""))
            return


# TRACE
clamps = {}
slice_bits = 0
unused = []
if len(slices) == 0:
    violation(f"no instance of the netlist matches {args.slices}")

for name in slices:
    cell, pins = design.instances[name]
    for pin in sorted(set(pins) & slice_outputs):
        for position, bit in pin_bits(pins[pin]):
            slice_bits += 1
            source = f"{name}/{pin}" + (f"[{position}]" if len(pins[pin]) > 1 else "")
            net = root(bit)
            if net.startswith("const"):
                continue
            if not sinks.get(net):
                unused.append(source)
                continue
            for endpoint in sinks[net]:
                sink, sink_pin, _ = endpoint
                if sink == "port" or not CLAMP_NAME.search(sink) or not CLAMP_CELL.match(design.instances[sink][0]):
                    violation(f"{source} reaches {describe(endpoint)} without a clamp")
                    continue
                clamp_cell, clamp_pins = design.instances[sink]
                other = [pin for pin in clamp_pins if pin != sink_pin and pin not in library.outputs(clamp_cell)]
                if len(other) != 1:
                    violation(f"{sink}: clamp cell without one enable pin")
                    continue
                clamps[sink] = (clamp_cell, other[0], clamp_pins[other[0]][0])
    missing = slice_outputs - set(pins)
    if missing:
        violation(f"{name} has no connection for {', '.join(sorted(missing))}")

for clamp, (cell, enable_pin, enable_bit) in sorted(clamps.items()):
    check_enable(clamp, cell, enable_pin, enable_bit)


# PLACEMENT
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def check_placement(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    sizes = lef_sizes(sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + args.lef)
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S).group()
    boxes = {}
    for name, macro, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        if not place:
            continue
        x, y, orient = place.groups()
        width, height = sizes.get(macro, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes[name.replace("\\", "")] = (macro, (left, bottom, left + width, bottom + height))

    slice_boxes = [(name, macro, box) for name, (macro, box) in boxes.items() if name in slices]
    if len(slice_boxes) != len(slices):
        violation(f"the DEF places {len(slice_boxes)} of the {len(slices)} slices")
    for name, macro, box in slice_boxes:
        if macro not in sizes:
            violation(f"no LEF gives the size of {macro}, so its switched area is unknown")
    placed = 0
    for clamp in sorted(clamps):
        if clamp not in boxes:
            violation(f"{clamp} is not placed in the DEF")
            continue
        placed += 1
        left, bottom, right, top = boxes[clamp][1]
        for name, _, (slice_left, slice_bottom, slice_right, slice_top) in slice_boxes:
            if left < slice_right and slice_left < right and bottom < slice_top and slice_bottom < top:
                violation(f"{clamp} is placed over {name}, in the switched VDD_HP area")
    print(f"{placed} clamps placed, checked against {len(slice_boxes)} slice outlines")


if args.def_file:
    check_placement(args.def_file)

# REPORT
for text in violations[:40]:
    print(text)
if len(violations) > 40:
    print(f"... and {len(violations) - 40} more")
print(f"{len(slices)} slices, {slice_bits} output bits, {len(clamps)} clamps, {len(unused)} outputs unused")
if not args.def_file:
    print("clamp placement not checked: no DEF given")
verdict = "pass" if not violations else f"FAIL ({len(violations)} violations)"
print(f"clamp trace: {verdict}")
sys.exit(0 if not violations else 1)
