#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

from netlist import Netlist

parser = argparse.ArgumentParser(
    description="The UPF isolates every output of the switched partition with the clamp cells, enable and clamp "
                "values of the final netlist and the RTL, names nothing that the netlist lacks and keeps no "
                "retention.")
parser.add_argument("upf")
parser.add_argument("--netlist", required=True, help="final flat Verilog netlist of the top, partitions as instances")
parser.add_argument("--top", default="hpt_top")
parser.add_argument("--block", default="hpt_slice", help="module of the switched partition")
parser.add_argument("--block-netlist", required=True, help="netlist of the partition, for its port list")
parser.add_argument("--rtl", nargs="+", required=True,
                    help="RTL of the top and of the clamp, for the IDLE value of every hpt_clamp instance")
parser.add_argument("--clamp-module", default="hpt_clamp")
parser.add_argument("--switch-enable", default="hp_switch_en", help="top output that turns the external switch on")
parser.add_argument("--power-good", default="hp_power_good", help="top input that reports the switched rail good")
args = parser.parse_args()

RETENTION = ("set_retention", "set_retention_control", "set_retention_elements", "map_retention_cell",
             "use_retention_as_primary")
CLAMP_KIND = {"AND2": 0, "OR2": 1}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*$")   # repair also uses the clock inverters

violations = []


def violation(text):
    violations.append(text)


# UPF
# The UPF is run as Tcl, so its variables, loops and procs count, and every UPF command is recorded with its
# words. A command not listed here stops the run, so nothing in the file goes unchecked.
interpreter = tkinter.Tcl()
recorded = []
UPF_COMMANDS = ("upf_version", "set_design_top", "create_supply_port", "create_supply_net", "connect_supply_net",
                "create_supply_set", "create_power_domain", "set_isolation", "set_isolation_control",
                "add_port_state", "create_pst", "add_pst_state", "add_power_state", "create_power_switch") + RETENTION


def recorder(name):
    def record(*words):
        recorded.append((name, list(words)))
        return ""
    return record


for command in UPF_COMMANDS:
    interpreter.createcommand(command, recorder(command))
interpreter.eval('proc unknown {args} {error "command not understood: [lindex $args 0]"}')

if not Path(args.upf).is_file():
    raise SystemExit(f"UPF check: {args.upf} is missing")
try:
    interpreter.eval(f"source {{{Path(args.upf).resolve()}}}")
except tkinter.TclError as error:
    where = re.search(r'\(file "[^"]*" line (\d+)\)', interpreter.eval("set ::errorInfo"))
    violation(f"UPF not understood{' at line ' + where.group(1) if where else ''}: {error}")


def split(text):
    return list(interpreter.splitlist(text))


def options(command, words, flags=(), values=(), repeated=()):
    """Positional words and {option: value or list of values} of one command."""
    found = {}
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            found[word] = True
        elif word in values or word in repeated:
            if index + 1 == len(words):
                violation(f"{command}: {word} without a value")
                break
            index += 1
            if word in repeated:
                found.setdefault(word, []).append(words[index])
            else:
                found[word] = words[index]
        elif word.startswith("-"):
            violation(f"{command}: option {word} is not understood")
        else:
            positional.append(word)
        index += 1
    return positional, found


# NETLIST
for path in (args.netlist, args.block_netlist):
    if not Path(path).is_file():
        raise SystemExit(f"UPF check: netlist {path} is missing")
design = Netlist(args.netlist, args.top)
block = Netlist(args.block_netlist, args.block)

parent = {}


def root(bit):
    while parent.get(bit, bit) != bit:
        bit = parent[bit]
    return bit


for left, right in design.assigns:
    left, right = root(left), root(right)
    if left.startswith("const"):
        left, right = right, left
    if left != right:
        parent[left] = right

nets = set()
for port in design.ports:
    span = design.ranges.get(port)
    if span:
        nets.update(f"{port}[{bit}]" for bit in range(min(span), max(span) + 1))
    else:
        nets.add(port)
repeaters = {}
for name, (cell, pins) in design.instances.items():
    for bits in pins.values():
        nets.update(bits)
    if REPEATER.match(cell) and set(pins) == {"A", "Y"} and len(pins["A"]) == len(pins["Y"]) == 1:
        repeaters[root(pins["Y"][0])] = (cell, root(pins["A"][0]))
nets = {root(net) for net in nets} | nets


def block_bits(port):
    span = block.ranges.get(port)
    if span is None:
        return [None]
    high, low = span
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


block_outputs = {port for port, direction in block.ports.items() if direction == "output"}
partitions = sorted(name for name, (cell, _) in design.instances.items() if cell == args.block)
if not partitions:
    violation(f"the netlist has no instance of {args.block}")

# Every output bit of every partition, by its UPF name, with its net (None where the pin is open)
output_bits = {}
port_pins = defaultdict(list)
for name in partitions:
    pins = design.instances[name][1]
    for port in sorted(block_outputs):
        indices = block_bits(port)
        bits = pins.get(port, [])
        if bits and len(bits) != len(indices):
            violation(f"{name}/{port} has {len(bits)} bits in the netlist, {len(indices)} in {args.block}")
            continue
        for position, index in enumerate(indices):
            pin = f"{name}/{port}" if index is None else f"{name}/{port}[{index}]"
            net = root(bits[position]) if bits else None
            output_bits[pin] = None if net is None or net.startswith("const") else net
            port_pins[f"{name}/{port}"].append(pin)


def net_of(name):
    """Net of a UPF signal name: a net or port bit, or an instance pin."""
    if "/" in name and name.rsplit("/", 1)[0] in design.instances:
        instance, pin = name.rsplit("/", 1)
        bits = design.instances[instance][1].get(pin, [])
        return root(bits[0]) if len(bits) == 1 else None
    return root(name) if name in nets else None


# RTL CLAMP VALUES
rtl = "\n".join(Path(path).read_text() for path in args.rtl)
default_idle = None
module = re.search(rf"\bmodule\s+{args.clamp_module}\b(.*?)\bendmodule\b", rtl, re.S)
if module:
    default = re.search(r"\bparameter\s+(?:bit\s+|logic\s+)?IDLE\s*=\s*(?:1'b)?([01])", module.group(1))
    default_idle = int(default.group(1)) if default else None
idle = {}
for parameters, name in re.findall(rf"\b{args.clamp_module}\s*#\s*\((.*?)\)\s*(\w+)\s*\(", rtl, re.S):
    value = re.search(r"\.IDLE\s*\(\s*(?:1'b)?([01])\s*\)", parameters)
    idle[name] = int(value.group(1)) if value else default_idle
if not idle:
    violation(f"the RTL has no {args.clamp_module} instance")


def rtl_group(cell):
    return re.split(r"[./]", cell, maxsplit=1)[0]


# SUPPLIES AND DOMAINS
supply_ports = set()
supply_nets = set()
supply_sets = {}
domains = {}
design_top = None
port_states = defaultdict(set)
power_states = defaultdict(list)
strategies = {}
control = {}


def read_command(command, words):
    global design_top
    if command == "set_design_top":
        design_top = words[0]
    elif command == "create_supply_port":
        positional, _ = options(command, words, values=("-direction", "-domain"))
        supply_ports.update(positional)
    elif command == "create_supply_net":
        positional, _ = options(command, words, flags=("-reuse",), values=("-domain", "-resolve"))
        supply_nets.update(positional)
    elif command == "connect_supply_net":
        positional, found = options(command, words, values=("-ports",))
        for net in positional:
            if net not in supply_nets:
                violation(f"connect_supply_net: {net} is no supply net")
        for port in split(found.get("-ports", "")):
            if port not in supply_ports:
                violation(f"connect_supply_net: {port} is no supply port")
    elif command == "create_supply_set":
        positional, found = options(command, words, flags=("-update",), repeated=("-function",))
        functions = supply_sets.setdefault(positional[0], {})
        for pair in found.get("-function", []):
            function, net = split(pair)
            if net not in supply_nets:
                violation(f"supply set {positional[0]}: {function} {net} is no supply net")
            functions[function] = net
    elif command == "create_power_domain":
        positional, found = options(command, words, flags=("-include_scope", "-update"),
                                    values=("-elements", "-exclude_elements"), repeated=("-supply",))
        domain = domains.setdefault(positional[0], {"elements": [], "scope": False, "supplies": {}})
        elements = split(found.get("-elements", ""))
        domain["scope"] |= bool(found.get("-include_scope")) or "." in elements
        domain["elements"] += [element for element in elements if element != "."]
        for pair in found.get("-supply", []):
            role, supply = split(pair)
            domain["supplies"][role] = supply
    elif command == "set_isolation":
        positional, found = options(
            command, words, flags=("-no_isolation", "-update"),
            values=("-domain", "-elements", "-exclude_elements", "-applies_to", "-clamp_value",
                    "-isolation_supply_set", "-isolation_power_net", "-isolation_ground_net", "-isolation_signal",
                    "-isolation_sense", "-location", "-instance"))
        strategies.setdefault(positional[0], {}).update(found)
    elif command == "set_isolation_control":
        positional, found = options(command, words, values=("-domain", "-isolation_signal", "-isolation_sense",
                                                            "-location"))
        control.setdefault(positional[0], {}).update(found)
    elif command == "add_port_state":
        positional, found = options(command, words, repeated=("-state",))
        for state in found.get("-state", []):
            port_states[positional[0]].add(split(state)[0])
        if positional[0] not in supply_ports:
            violation(f"add_port_state: {positional[0]} is no supply port")
    elif command == "create_pst":
        positional, found = options(command, words, values=("-supplies",))
        port_states[("pst", positional[0])] = split(found.get("-supplies", ""))
    elif command == "add_pst_state":
        positional, found = options(command, words, values=("-pst", "-state"))
        supplies = port_states.get(("pst", found.get("-pst")))
        states = split(found.get("-state", ""))
        if supplies is None:
            violation(f"add_pst_state {positional[0]}: no table {found.get('-pst')}")
        elif len(states) != len(supplies):
            violation(f"add_pst_state {positional[0]}: {len(states)} states for {len(supplies)} supplies")
        else:
            for supply, state in zip(supplies, states):
                if state not in port_states.get(supply, ()):
                    violation(f"add_pst_state {positional[0]}: {supply} has no state {state}")
    elif command == "add_power_state":
        index = 1
        while index < len(words):
            if words[index] == "-state" and index + 1 < len(words):
                group = split(words[index + 1])
                if len(group) == 1 and index + 2 < len(words):
                    group += split(words[index + 2])
                    index += 1
                _, found = options(f"add_power_state {words[0]} {group[0]}", group[1:], flags=("-legal", "-illegal"),
                                   values=("-supply_expr", "-logic_expr", "-simstate", "-power_expr"))
                power_states[words[0]].append((group[0], found))
                index += 2
            elif words[index] in ("-update", "-complete"):
                index += 1
            else:
                violation(f"add_power_state {words[0]}: {words[index]} is not understood")
                index += 1
    elif command == "create_power_switch":
        violation("create_power_switch asks for a switch cell on the die, but the switched rail is switched off it")
    elif command in RETENTION:
        name = words[0] if words else ""
        violation(f"{command} {name}: retention is not allowed, because every partition register is reset after "
                  f"power-up")


for command, words in recorded:
    try:
        read_command(command, words)
    except (IndexError, ValueError):
        violation(f"{command} {' '.join(words)[:80]}: not understood")

if design_top != args.top:
    violation(f"set_design_top names {design_top}, the netlist's top is {args.top}")


def power_net(supply_set):
    return supply_sets.get(supply_set, {}).get("power")


top_domains = [name for name, domain in domains.items() if domain["scope"]]
if len(top_domains) != 1:
    violation(f"{len(top_domains)} domains hold the top scope, not one")
top_power = power_net(domains[top_domains[0]]["supplies"].get("primary")) if top_domains else None

domain_of = {}
for name, domain in domains.items():
    primary = domain["supplies"].get("primary")
    if primary not in supply_sets:
        violation(f"domain {name} has no primary supply set, or its set {primary} is not created")
    for element in domain["elements"]:
        if element not in design.instances:
            violation(f"domain {name}: element {element} is no instance of the netlist")
        elif element in domain_of:
            violation(f"{element} is in both {domain_of[element]} and {name}")
        domain_of[element] = name

switched_sets = set()
for name in partitions:
    domain = domain_of.get(name)
    if domain is None:
        violation(f"{name} is in no domain of its own, so it shares the top's supply")
        continue
    primary = domains[domain]["supplies"].get("primary")
    if power_net(primary) == top_power:
        violation(f"{name} is in {domain}, which is powered by {top_power} like the top")
    switched_sets.add(primary)


# EXTERNAL SWITCH
# The switched rail is on only while the switch enable is high and its power-good reports it, and off when the
# enable is low. Both are ports of the netlist.
for port, direction in ((args.switch_enable, "output"), (args.power_good, "input")):
    if design.ports.get(port) != direction:
        violation(f"{port} is not an {direction} port of the netlist")

def signals_in(found):
    expression = re.sub(r"\d*'[bBoOdDhH][0-9a-fA-F_xXzZ]+", " ", found.get("-logic_expr", ""))
    return set(re.findall(r"[A-Za-z_][\w.\[\]/$]*", expression))


for supply_set in sorted(switched_sets):
    states = power_states.get(supply_set, [])
    for domain in domains:
        if domains[domain]["supplies"].get("primary") == supply_set:
            states = states + power_states.get(f"{domain}.primary", [])
    on = [state for state, found in states if "FULL_ON" in found.get("-supply_expr", "")]
    off = [state for state, found in states if re.search(r"\bOFF\b", found.get("-supply_expr", ""))]
    if not any({args.switch_enable, args.power_good} <= signals_in(found) for state, found in states if state in on):
        violation(f"{supply_set} has no on state tied to {args.switch_enable} and {args.power_good}")
    if not any(args.switch_enable in signals_in(found) for state, found in states if state in off):
        violation(f"{supply_set} has no off state tied to {args.switch_enable}")

for supply_set, states in power_states.items():
    if supply_set not in supply_sets and not supply_set.endswith(".primary"):
        violation(f"add_power_state: {supply_set} is no supply set")
    for state, found in states:
        for name in sorted(signals_in(found)):
            if net_of(name) is None:
                violation(f"power state {supply_set} {state}: {name} is no port or net of the netlist")


# ISOLATION STRATEGIES
def element_pins(element):
    """Output bits that a UPF element names: a partition, one of its ports or one bit of it."""
    if element in partitions:
        return [pin for pin in output_bits if pin.startswith(element + "/")]
    if element in output_bits:
        return [element]
    return port_pins.get(element, [])


for name, found in strategies.items():
    found.update({key: value for key, value in control.get(name, {}).items() if key not in found})
for name in set(control) - set(strategies):
    violation(f"set_isolation_control {name}: no such strategy")

claims = defaultdict(lambda: defaultdict(list))      # pin: {level: [strategies]}
pairs = {}                                           # strategy: {pin: cell}
for name, found in sorted(strategies.items()):
    domain = found.get("-domain")
    if domain not in domains:
        violation(f"{name}: domain {domain} does not exist")
        continue
    if found.get("-applies_to", "both") not in ("outputs", "both"):
        continue
    members = [partition for partition in partitions if domain_of.get(partition) == domain]
    excluded = set()
    for element in split(found.get("-exclude_elements", "")):
        pins = element_pins(element)
        if not pins:
            violation(f"{name}: excluded element {element} is no partition output of the netlist")
        excluded.update(pins)

    if "-elements" in found:
        for element in split(found["-elements"]):
            pins = element_pins(element)
            if not pins:
                violation(f"{name}: element {element} is no partition output of the netlist")
            level = 2 if element in partitions else 3
            for pin in pins:
                if pin not in excluded and pin.split("/")[0] in members:
                    claims[pin][level].append(name)
    else:
        for pin in output_bits:
            if pin.split("/")[0] in members and pin not in excluded:
                claims[pin][1].append(name)

    if found.get("-no_isolation"):
        continue
    if found.get("-clamp_value") not in ("0", "1"):
        violation(f"{name}: clamp value {found.get('-clamp_value')} is not 0 or 1, which AND and OR clamps give")
    if "-isolation_supply_set" in found:
        isolation_power = power_net(found["-isolation_supply_set"])
        if found["-isolation_supply_set"] not in supply_sets:
            violation(f"{name}: isolation supply set {found['-isolation_supply_set']} is not created")
    else:
        isolation_power = found.get("-isolation_power_net")
    if isolation_power != top_power:
        violation(f"{name}: the clamps are powered by {isolation_power}, not by the top's {top_power}")
    if found.get("-location") != "parent":
        violation(f"{name}: location {found.get('-location')}, but the clamps stand in the parent")
    if found.get("-isolation_sense", "high") not in ("high", "low"):
        violation(f"{name}: isolation sense {found['-isolation_sense']} is not high or low")
    signal = found.get("-isolation_signal")
    if signal is None:
        violation(f"{name}: no isolation signal")
    elif net_of(signal) is None:
        violation(f"{name}: isolation signal {signal} is no net, port or pin of the netlist")

    named = pairs.setdefault(name, {})
    for pair in split(found.get("-instance", "")):
        words = split(pair)
        if len(words) != 2:
            violation(f"{name}: instance entry {pair} is not a cell and a port")
            continue
        cell, pin = words
        if cell not in design.instances:
            violation(f"{name}: clamp cell {cell} is no instance of the netlist")
        if pin not in output_bits:
            violation(f"{name}: {pin} is no partition output of the netlist")
        if pin in named and named[pin] != cell:
            violation(f"{name}: {pin} is named with two cells, {named[pin]} and {cell}")
        named[pin] = cell


# COVERAGE AND CLAMPS
# The most specific rule wins: one naming the port or bit, then one naming the partition, then the domain's own.
def enable_parity(net, signal):
    """Inversions from the isolation signal to a clamp's enable through buffers and inverters, or None."""
    inversions = 0
    seen = set()
    while net != signal:
        if net in seen or net not in repeaters:
            return None
        seen.add(net)
        cell, net = repeaters[net]
        inversions += cell.startswith(("INV", "CKINV"))
    return inversions % 2


used_cells = {}
covered = 0
open_pins = 0
for pin, net in sorted(output_bits.items()):
    levels = claims.get(pin, {})
    if net is None:
        open_pins += 1
        continue
    if not levels:
        violation(f"{pin} has no isolation rule")
        continue
    winners = levels[max(levels)]
    if len(winners) > 1:
        violation(f"{pin} is claimed alike by {' and '.join(winners)}")
        continue
    name = winners[0]
    found = strategies[name]
    if found.get("-no_isolation"):
        violation(f"{pin} is left without isolation by {name}")
        continue
    cell = pairs.get(name, {}).get(pin)
    if cell is None:
        violation(f"{pin} is isolated by {name}, which names no clamp cell for it")
        continue
    if cell not in design.instances:
        continue
    covered += 1
    if cell in used_cells:
        violation(f"{cell} is named for both {used_cells[cell]} and {pin}")
    used_cells[cell] = pin

    master, cell_pins = design.instances[cell]
    kind = next((kind for kind in CLAMP_KIND if master.startswith(kind + "x")), None)
    if kind is None or set(cell_pins) != {"A", "B", "Y"}:
        violation(f"{cell} ({master}) is no AND2 or OR2 clamp")
        continue
    inputs = {input_pin: root(cell_pins[input_pin][0]) for input_pin in ("A", "B")}
    data = [input_pin for input_pin, input_net in inputs.items() if input_net == net]
    if len(data) != 1:
        violation(f"{cell} is named for {pin}, but neither input takes it ({inputs['A']}, {inputs['B']})")
        continue
    enable_net = inputs["B" if data[0] == "A" else "A"]

    clamp_value = found.get("-clamp_value")
    if clamp_value in ("0", "1") and int(clamp_value) != CLAMP_KIND[kind]:
        violation(f"{pin}: {name} clamps to {clamp_value}, but {cell} is {master}, which clamps to {CLAMP_KIND[kind]}")
    group = rtl_group(cell)
    if group not in idle:
        violation(f"{cell} belongs to no {args.clamp_module} instance of the RTL")
    elif idle[group] is None:
        violation(f"{group} has no IDLE value in the RTL")
    elif clamp_value in ("0", "1") and int(clamp_value) != idle[group]:
        violation(f"{pin}: {name} clamps to {clamp_value}, but {group} has IDLE {idle[group]} in the RTL")

    signal = net_of(found.get("-isolation_signal", ""))
    if signal is None:
        continue
    parity = enable_parity(enable_net, signal)
    if parity is None:
        violation(f"{cell}: enable {enable_net} is not driven from {found['-isolation_signal']} through buffers "
                  f"and inverters")
        continue
    active = 1 if found.get("-isolation_sense", "high") == "high" else 0
    enable = active ^ parity
    if enable != CLAMP_KIND[kind]:
        violation(f"{cell}: enable is {enable} while {found['-isolation_signal']} is active, so the clamp passes "
                  f"its data")

for name, named in sorted(pairs.items()):
    for pin, cell in sorted(named.items()):
        if pin in output_bits and used_cells.get(cell) != pin and output_bits[pin] is not None:
            levels = claims.get(pin, {})
            owner = levels[max(levels)] if levels else []
            if name not in owner:
                violation(f"{name} names {cell} for {pin}, which {' and '.join(owner) or 'no rule'} isolates")

clamp_cells = {name for name, (master, _) in design.instances.items()
               if rtl_group(name) in idle and any(master.startswith(kind + "x") for kind in CLAMP_KIND)}
for cell in sorted(clamp_cells - set(used_cells))[:10]:
    violation(f"clamp cell {cell} of the netlist is named by no isolation rule")

# REPORT
for text in violations[:40]:
    print(text)
if len(violations) > 40:
    print(f"... and {len(violations) - 40} more")
print(f"{len(partitions)} partitions, {len(output_bits)} output bits, {covered} isolated by named clamps, "
      f"{open_pins} open, {len(strategies)} strategies")
verdict = "pass" if not violations else f"FAIL ({len(violations)} violations)"
print(f"UPF check: {verdict}")
sys.exit(0 if not violations else 1)
