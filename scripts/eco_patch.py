#!/usr/bin/env python3
"""Functional patch of a routed level from its netlist and the synthesized netlist of the changed RTL."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Library, Netlist  # noqa: E402

sys.setrecursionlimit(200000)

CLOCK_PINS = {"CLK", "CK", "clk"}
SCAN_PINS = {"SE", "SI"}                 # the layout's scan, which synthesis does not have
SCAN_PORTS = re.compile(r"scan_out\b")
MASK_WIDTH = 4096
ROUNDS = 4


# LIBERTY FUNCTIONS AS BIT-PARALLEL PYTHON
def python_function(function):
    """A Liberty function as a Python expression over pin values held as integers of MASK_WIDTH bits."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", function.replace("'", " ' "))
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            text = f"(MASK ^ {factor()})"
        elif word == "(":
            text = either()
            take()
        elif word == "0":
            text = "0"
        elif word == "1":
            text = "MASK"
        else:
            text = f"v[{word!r}]"
        while peek() == "'":
            take()
            text = f"(MASK ^ {text})"
        return text

    def both():
        text = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {factor()})"
        return text

    def exclusive():
        text = both()
        while peek() == "^":
            take()
            text = f"({text} ^ {both()})"
        return text

    def either():
        text = exclusive()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {exclusive()})"
        return text

    return either()


class Design:
    """A synthesized netlist with its drivers, boundaries and sinks."""

    def __init__(self, path, library, macros):
        self.netlist = Netlist(path)
        self.library = library
        self.alias = {}
        for left, right in self.netlist.assigns:
            self.alias[left] = right
        self.driver = {}          # net bit: (instance, pin)
        self.boundary = {}        # net bit: key of a value that the cone does not compute
        self.sinks = {}           # key: net bit
        self.registers = set()
        self.clock_net = {}       # register: net bit on its clock pin
        for name, (cell, pins) in self.netlist.instances.items():
            cell_pins = library.cells.get(cell)
            if cell_pins is None and not pins:
                continue
            if cell_pins is None:
                raise SystemExit(f"eco patch: cell {cell} of {name} is in no Liberty file")
            stateful = cell in macros or cell in library.sequential
            if stateful and cell not in macros:
                self.registers.add(name)
            for bus, bits in pins.items():
                if len(bits) != 1 and cell not in macros:
                    raise SystemExit(f"eco patch: {name}/{bus} is a bus, which the patch does not handle")
                direction = cell_pins[bus][0]
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{len(bits) - 1 - index}]"
                    bit = self.resolve(bit)
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                        if stateful:
                            self.boundary[bit] = f"{name}/{pin}"
                    elif stateful:
                        if pin in CLOCK_PINS:
                            self.clock_net[name] = bit
                        elif pin not in SCAN_PINS:
                            self.sinks[f"{name}/{pin}"] = bit
        for port, direction in self.netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.boundary[bit] = f"port:{bit}"
                elif not SCAN_PORTS.match(bit):
                    self.sinks[f"port:{bit}"] = self.resolve(bit)

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def cone(self, bit, cells, reused):
        """Add the combinational cells behind a net bit to cells, in order from the inputs. A net whose
        function an old net already has is taken from there."""
        bit = self.resolve(bit)
        if bit in self.boundary or bit.startswith("const") or bit not in self.driver or bit in reused:
            return
        name, _ = self.driver[bit]
        if name in cells:
            return
        cells[name] = None
        cell, pins = self.netlist.instances[name]
        for pin, bits in pins.items():
            if self.library.cells[cell][pin][0] == "input":
                self.cone(bits[0], cells, reused)
        # keep inputs first: move this cell to the end
        del cells[name]
        cells[name] = None


class Evaluator:
    """Values of every net bit of a design for random boundary values."""

    def __init__(self, design, seed):
        self.design = design
        self.seed = seed
        self.values = {}
        self.functions = {}

    def boundary_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(MASK_WIDTH)

    def value(self, bit):
        bit = self.design.resolve(bit)
        if bit in self.values:
            return self.values[bit]
        if bit == "const0":
            result = 0
        elif bit == "const1":
            result = (1 << MASK_WIDTH) - 1
        elif bit in self.design.boundary:
            result = self.boundary_value(self.design.boundary[bit])
        elif bit not in self.design.driver:
            result = 0
        else:
            name, pin = self.design.driver[bit]
            cell, pins = self.design.netlist.instances[name]
            function = self.design.library.cells[cell][pin][1]
            if function is None:
                raise SystemExit(f"eco patch: {cell}/{pin} has no function")
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = eval(f"lambda v, MASK: {python_function(function)}")
            inputs = {p: self.value(b[0]) for p, b in pins.items()
                      if self.design.library.cells[cell][p][0] == "input"}
            result = self.functions[key](inputs, (1 << MASK_WIDTH) - 1)
        self.values[bit] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the routed level's netlist")
    parser.add_argument("--old-synth", required=True, help="the synthesized netlist of the routed level, for the clocks")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="macro cells, taken as state")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl data for the layout's ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    macros = {name: {} for name in arguments.macro}
    old = Design(arguments.old, library, macros)
    old_synth = Design(arguments.old_synth, library, macros)
    new = Design(arguments.new, library, macros)

    # CHANGED SINKS
    changed = []
    added = sorted(new.registers - old.registers)
    removed = sorted(old.registers - new.registers)
    evaluators = [(Evaluator(old, seed), Evaluator(new, seed)) for seed in range(ROUNDS)]
    for key in sorted(new.sinks):
        if key not in old.sinks:
            continue
        for old_eval, new_eval in evaluators:
            if old_eval.value(old.sinks[key]) != new_eval.value(new.sinks[key]):
                changed.append(key)
                break
    # A sink whose new cone reads a new register changes too, however rarely random values show it
    memo = {}

    def reads_new_register(design, bit):
        bit = design.resolve(bit)
        if bit in memo:
            return memo[bit]
        if bit in design.boundary:
            key = design.boundary[bit]
            result = not key.startswith("port:") and key.rsplit("/", 1)[0] in added
        elif bit not in design.driver:
            result = False
        else:
            name, _ = design.driver[bit]
            cell, pins = design.netlist.instances[name]
            result = any(reads_new_register(design, bits[0]) for pin, bits in pins.items()
                         if design.library.cells[cell][pin][0] == "input")
        memo[bit] = result
        return result

    found = set(changed)
    structural = 0
    for key in sorted(new.sinks):
        if key in old.sinks and key not in found and reads_new_register(new, new.sinks[key]):
            changed.append(key)
            structural += 1
    changed.sort()

    missing = sorted(set(old.sinks) - set(new.sinks) - {f"{r}/{p}" for r in removed for p in ("D",)})
    if removed or missing:
        raise SystemExit(f"eco patch: registers or sinks gone from the new netlist: {removed} {missing[:10]}")
    if any(key.startswith("port:") for key in changed):
        raise SystemExit(f"eco patch: output ports change, which the patch does not handle: {changed}")

    # NETS THAT KEEP THEIR FUNCTION
    # A net of the new netlist with the same values as a net of the old one, over every round, is taken from
    # the old net, which keeps its name in the layout
    def signature(evaluator_pairs, side, bit):
        return tuple(pair[side].value(bit) for pair in evaluator_pairs)

    old_functions = {}
    for bit, (name, _) in sorted(old.driver.items()):
        if bit in old.boundary or name in old.registers or old.netlist.instances[name][0] in macros:
            continue
        old_functions.setdefault(hash(signature(evaluators, 0, bit)), bit)

    # NEW CELLS
    # The cones of the changed sinks and of the new registers, from the new netlist
    reused = {}
    for bit, (name, _) in new.driver.items():
        if bit in new.boundary or name in new.registers or new.netlist.instances[name][0] in macros:
            continue
        # A net that reads a new register has a new function, however rarely random values show it
        if reads_new_register(new, bit):
            continue
        key = hash(signature(evaluators, 1, bit))
        if key in old_functions:
            reused[bit] = old_functions[key]
    cells = {}
    for key in changed:
        new.cone(new.sinks[key], cells, reused)
    for register in added:
        cell, pins = new.netlist.instances[register]
        for pin, bits in pins.items():
            if library.cells[cell][pin][0] == "input" and pin not in CLOCK_PINS:
                new.cone(bits[0], cells, reused)

    net_names = {}

    def net_of(bit):
        bit = new.resolve(bit)
        if bit in net_names:
            return net_names[bit]
        if bit.startswith("const"):
            name = f"const {bit[-1]}"
        elif bit in reused:
            name = f"old {reused[bit]}"
        elif bit in new.boundary:
            key = new.boundary[bit]
            if key.startswith("port:"):
                name = f"port {key[5:]}"
            else:
                instance, pin = key.rsplit("/", 1)
                name = f"pin {instance} {pin}"
        else:
            name = f"net {arguments.prefix}_net_{len(net_names)}"
        net_names[bit] = name
        return name

    def braced(text):
        return "{" + text + "}"

    lines = ["# Generated by scripts/eco_patch.py from the routed netlist and the patched synthesis; rebuilt by make, not edited"]
    lines.append(f"set eco_prefix {arguments.prefix}")
    lines.append("set eco_cells {")
    for index, name in enumerate(cells):
        cell, pins = new.netlist.instances[name]
        connections = " ".join(f"{pin} {braced(net_of(bits[0]))}" for pin, bits in sorted(pins.items()))
        lines.append(f"  {{{arguments.prefix}_cell_{index} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in added:
        cell, pins = new.netlist.instances[register]
        connections = " ".join(f"{pin} {braced(net_of(bits[0]))}" for pin, bits in sorted(pins.items())
                               if pin not in CLOCK_PINS)
        clock = new.clock_net[register]
        twins = sorted(name for name, bit in old_synth.clock_net.items() if bit == clock and name in old.registers)
        if not twins:
            raise SystemExit(f"eco patch: no old register shares the clock net of {register}")
        lines.append(f"  {{{braced(register)} {cell} {{{connections}}} {{{' '.join(braced(t) for t in twins)}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for key in changed:
        instance, pin = key.rsplit("/", 1)
        lines.append(f"  {{{braced(instance)} {pin} {braced(net_of(new.sinks[key]))}}}")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"old netlist: {arguments.old}, {len(old.netlist.instances)} cells, {len(old.registers)} registers",
        f"new netlist: {arguments.new}, {len(new.netlist.instances)} cells, {len(new.registers)} registers",
        f"sinks compared: {sum(1 for key in new.sinks if key in old.sinks)}, over {ROUNDS} x {MASK_WIDTH} random "
        "boundary values",
        f"changed sinks: {len(changed)}, {structural} of them only because their cones read a new register",
    ]
    report += [f"  {key}" for key in changed]
    report.append(f"new registers: {len(added)}")
    report += [f"  {name}" for name in added]
    counts = defaultdict(int)
    for name in cells:
        counts[new.netlist.instances[name][0]] += 1
    report.append(f"new cells: {len(cells)} combinational and {len(added)} registers")
    report.append(f"old nets taken into the new cones: {len({net_names[b] for b in net_names if b in reused})}")
    report += [f"  {cell} {count}" for cell, count in sorted(counts.items())]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4] + [report[-len(counts) - 1]]))


if __name__ == "__main__":
    main()
