#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, block_end, top_level

parser = argparse.ArgumentParser(
    description="The abstract's pins and every Liberty view's ports match the netlist's ports one for one.")
parser.add_argument("design", help="module name of the level, as in its netlist, abstract and Liberty cell")
parser.add_argument("--netlist", required=True, help="final Verilog netlist of the level")
parser.add_argument("--lef", required=True, help="abstract of the level")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the level, one a corner")
args = parser.parse_args()

BIT = re.compile(r"^(.+)\[(\d+)\]$")

violations = []


def violation(text):
    violations.append(text)


def bits_of(span):
    if span is None:
        return None
    high, low = span
    return set(range(min(high, low), max(high, low) + 1))


def describe(bits):
    if bits is None:
        return "a single bit"
    return f"[{max(bits)}:{min(bits)}]" if bits == set(range(min(bits), max(bits) + 1)) else f"bits {sorted(bits)}"


def group_bits(pins, view):
    """Ports of a view from its single-bit pins: name: (direction, set of bit indices or None)."""
    ports = {}
    for name, direction in pins.items():
        match = BIT.match(name)
        if not match:
            if name in ports:
                violation(f"{view}: {name} is both a bus and a single pin")
            ports[name] = (direction, None)
            continue
        base, index = match.group(1), int(match.group(2))
        old_direction, bits = ports.get(base, (direction, set()))
        if bits is None:
            violation(f"{view}: {base} is both a single pin and a bus")
            continue
        if old_direction != direction:
            violation(f"{view}: bits of {base} differ in direction ({old_direction}, {direction})")
        ports[base] = (old_direction, bits | {index})
    return ports


def compare(view, ports):
    for name, (direction, bits) in sorted(reference.items()):
        if name not in ports:
            violation(f"{view}: port {name} of the netlist is missing")
            continue
        view_direction, view_bits = ports[name]
        if view_direction != direction:
            violation(f"{view}: {name} is {view_direction}, the netlist has {direction}")
        if view_bits != bits:
            violation(f"{view}: {name} has {describe(view_bits)}, the netlist has {describe(bits)}")
    for name in sorted(set(ports) - set(reference)):
        violation(f"{view}: {name} is not a port of the netlist")


# NETLIST
if not Path(args.netlist).is_file():
    raise SystemExit(f"views check: netlist {args.netlist} is missing")
netlist = Netlist(args.netlist, args.design)
reference = {name: (direction, bits_of(netlist.ranges.get(name))) for name, direction in netlist.ports.items()}
if not reference:
    violation(f"netlist: module {args.design} has no ports")


# ABSTRACT
def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(args.design)}\s*$(.*?)^\s*END\s+{re.escape(args.design)}\s*$", text,
                      re.M | re.S)
    view = f"LEF {Path(path).name}"
    if not macro:
        violation(f"{view}: no MACRO {args.design}")
        return
    signals = {}
    supplies = {"POWER": [], "GROUND": []}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        use = use.group(1) if use else "SIGNAL"
        if not re.search(r"\bLAYER\s+\S+\s*;\s*(RECT|POLYGON)\b", body):
            violation(f"{view}: pin {name} has no shape")
        if use in supplies:
            supplies[use].append(name)
            continue
        if not direction:
            violation(f"{view}: pin {name} has no direction")
            continue
        signals[name] = direction.group(1).lower()
    for use, names in supplies.items():
        if not names:
            violation(f"{view}: no {use.lower()} pin")
    compare(view, group_bits(signals, view))
    print(f"{view}: {len(signals)} signal pins, supply pins {' '.join(supplies['POWER'] + supplies['GROUND'])}")


# LIBERTY
GROUP = re.compile(r"\b(library|cell|type|bus|pin|pg_pin|bundle)\s*\(\s*\"?([^\"()]+?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def groups(text):
    """Direct subgroups of a group body: (kind, name, body)."""
    found = []
    position = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1), match.group(2).strip(), text[match.end():end]))
        position = end + 1


def read_liberty(path):
    view = f"Liberty {Path(path).name}"
    text = Path(path).read_text()
    library = [inner for kind, _, inner in groups(text) if kind == "library"]
    if not library:
        violation(f"{view}: no library group")
        return
    body = library[0]
    types = {}
    cell = None
    for kind, name, inner in groups(body):
        if kind == "type":
            attributes = dict(ATTRIBUTE.findall(top_level(inner)))
            types[name] = attributes
        elif kind == "cell" and name == args.design:
            cell = inner
    if cell is None:
        violation(f"{view}: no cell {args.design}")
        return
    for kind, name, inner in groups(cell):
        if kind == "type":
            types[name] = dict(ATTRIBUTE.findall(top_level(inner)))

    ports = {}
    for kind, name, inner in groups(cell):
        attributes = dict(ATTRIBUTE.findall(top_level(inner)))
        direction = attributes.get("direction")
        if kind in ("type", "pg_pin"):
            continue
        if kind == "bundle":
            violation(f"{view}: bundle {name} is not understood")
            continue
        if direction is None:
            violation(f"{view}: {kind} {name} has no direction")
            continue
        if kind == "pin":
            ports[name] = (direction, None)
            continue
        bus_type = types.get(attributes.get("bus_type"))
        if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
            violation(f"{view}: bus {name} has no type with bit_from and bit_to")
            continue
        bits = bits_of((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
        if "bit_width" in bus_type and int(bus_type["bit_width"]) != len(bits):
            violation(f"{view}: type of bus {name} gives bit_width {bus_type['bit_width']} for {describe(bits)}")
        for pin_kind, pin_name, pin_body in groups(inner):
            match = BIT.match(pin_name)
            if pin_kind != "pin" or not match or match.group(1) != name or int(match.group(2)) not in bits:
                violation(f"{view}: bus {name} holds {pin_kind} {pin_name} outside its bits")
                continue
            pin_direction = dict(ATTRIBUTE.findall(top_level(pin_body))).get("direction", direction)
            if pin_direction != direction:
                violation(f"{view}: {pin_name} is {pin_direction} in a bus of {direction}")
        ports[name] = (direction, bits)
    compare(view, ports)
    print(f"{view}: {len(ports)} ports")


if not Path(args.lef).is_file():
    violation(f"LEF {args.lef} is missing")
else:
    read_lef(args.lef)
for path in args.liberty:
    if not Path(path).is_file():
        violation(f"Liberty {path} is missing")
    else:
        read_liberty(path)

# REPORT
for text in violations[:40]:
    print(text)
if len(violations) > 40:
    print(f"... and {len(violations) - 40} more")
width = sum(len(bits) if bits else 1 for _, bits in reference.values())
views = len(args.liberty)
print(f"{args.design}: {len(reference)} netlist ports, {width} bits, against 1 abstract and {views} Liberty "
      f"view{'s' if views > 1 else ''}")
verdict = "pass" if not violations else f"FAIL ({len(violations)} violations)"
print(f"views check: {verdict}")
sys.exit(0 if not violations else 1)
