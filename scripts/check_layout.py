#!/usr/bin/env python3
"""Hold a placed or routed level and the flow's settings to the floorplan, scan and size targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Targets of the specification
# Utilization may move 3 points from the floorplan's 66% with the repair and clock tree cells, and the
# outline is taken as 2:1 within 10%. The planned instance counts are given to the nearest thousand, and
# 500 instances is also about one sampling-buffer entry, the step by which the sizing parameter moves a slice.
# The top was first estimated at 30,000 and is planned at 51,400 within 1,000 from its units (plan, Top cells).
# Both levels count placed instances alike: every standard cell with the taps and end caps, the buffers and
# the clock tree, and never fill, decap or a macro, so the slices' cells are not part of the top's count.
UTILIZATION = {"hpt_slice": (0.66, 0.03)}
CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = (2.0, 0.10)
INSTANCES = {"hpt_slice": (36000, 500), "hpt_top": (51400, 1000)}
SLVT_MAX = 0.35
SLVT = re.compile(r"_SL$")
BUFFERS = re.compile(r"^(BUF|HB\d|INV)")

# A kit that gives its physical cells no LEF class is still sorted by their names
TAP_NAMES = re.compile(r"TAP|ENDCAP")
FILL_NAMES = re.compile(r"^(FILL|DECAP)")


def settings(level):
    """The level's settings as Tcl evaluates them, one variable a line."""
    script = (
        f"source {ROOT}/flow/{level}/settings.tcl\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """Words of a flat or one-level nested Tcl list."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def lef_macros(paths):
    """Size and pin directions of every LEF macro."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s*\n\s*DIRECTION (\w+)", body))
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            kind = kind.group(1) if kind else "CORE"
            macros[name] = {"w": float(size.group(1)), "h": float(size.group(2)), "pins": pins,
                            "block": kind.startswith("BLOCK"),
                            "fill": kind == "CORE SPACER" or bool(FILL_NAMES.match(name)),
                            "tap": kind in ("CORE WELLTAP", "CORE ENDCAP") or kind.startswith("ENDCAP")
                            or bool(TAP_NAMES.search(name))}
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in match.group(1).split(";\n")] if match else []

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match or "+ SPECIAL" in statement or re.search(r"USE (POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    # A routed net's wire points share the brackets of its terminals, so only the leading terminal list is read
    nets, routed = {}, False
    for statement in section("NETS"):
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)(.*)", statement, re.S)
        if match:
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            nets[unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in terms]
            routed = routed or "+ ROUTED" in match.group(3)

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(section("SPECIALNETS"))))
    straps = {}
    for statement in section("SPECIALNETS"):
        if not statement.startswith("- "):
            continue
        net = statement.split()[1]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            # Special wires end where their path ends; only their width spreads across it
            half = float(width) / 2 / units
            xs, ys = sorted([float(x1) / units, float(x2) / units]), sorted([float(y1) / units, float(y2) / units])
            box = None
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            elif ys[0] == ys[1]:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            if box:
                straps.setdefault(net, []).append((layer, box))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "supply_layers": supply_layers,
            "straps": straps, "routed": routed}


def pending_keys(path):
    """First words of the pending list, comments left out."""
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


class Report:
    def __init__(self, pending=()):
        self.misses = 0
        self.pending = set(pending)

    def check(self, ok, what, key=None):
        """A miss under a key that the pending list holds is printed as open and does not fail."""
        if ok:
            label = "ok  "
        elif key in self.pending:
            label = "open"
        else:
            label = "MISS"
            self.misses += 1
        print(f"{label} {key + ': ' if key else ''}{what}")


def layer_number(name):
    return int(name.lstrip("M"))


def outline(component, macros):
    lef = macros[component["master"]]
    w, h = (lef["h"], lef["w"]) if component["orient"] in ("E", "W", "FE", "FW") else (lef["w"], lef["h"])
    return component["x"], component["y"], component["x"] + w, component["y"] + h


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_common(level, config, layout, macros, limits, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = layout["components"]

    # Placement
    unplaced = [n for n, c in components.items() if c["x"] is None]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    unknown = {c["master"] for c in components.values()} - set(macros)
    report.check(not unknown, f"every master known to the LEF ({sorted(unknown)[:3]})")

    # Utilization: cells, taps and macros over the core, as the plan sizes the slice
    stage = "routed" if layout["routed"] else "placed"
    area = sum(macros[c["master"]]["w"] * macros[c["master"]]["h"] for c in components.values()
               if not macros[c["master"]]["fill"])
    utilization = area / (width * height)
    if level in UTILIZATION:
        target, margin = UTILIZATION[level]
        report.check(float(config["utilization"]) == target, f"floorplan sized at {target:.0%} utilization")
        report.check(abs(utilization - target) <= margin,
                     f"{stage} utilization {utilization:.1%}, target {target:.0%} within {margin * 100:.0f} points",
                     f"layout_{level}_utilization")
    else:
        print(f"     {stage} utilization {utilization:.1%}, macros counted whole")

    # Keep-outs: no cell within the halo of a macro
    halo_x, halo_y = float(config["macro_halo_x"]), float(config["macro_halo_y"])
    blocks = [(n, outline(c, macros)) for n, c in components.items() if macros[c["master"]]["block"]]
    cells = [(n, outline(c, macros)) for n, c in components.items()
             if not macros[c["master"]]["block"] and not macros[c["master"]]["fill"]]
    intruders = []
    for name, box in blocks:
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders += [(name, cell) for cell, cbox in cells if overlaps(zone, cbox)]
    report.check(not intruders, f"keep-outs of {halo_x} x {halo_y} um around {len(blocks)} macros clear"
                 f"{' (' + ' in '.join(intruders[0][::-1]) + ')' if intruders else ''}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    low, high = config["signal_layers"].split("-")
    report.check(layer_number(high) <= layer_number(top_layer) and layer_number(config["clock_layers"].split("-")[1])
                 <= layer_number(top_layer), f"signal and clock layers {config['signal_layers']} end at {top_layer}")
    pin_layers = {p["layer"] for p in layout["pins"].values()}
    report.check(all(layer_number(low) <= layer_number(l) <= layer_number(high) for l in pin_layers),
                 f"signal pins on {sorted(pin_layers)}, within {config['signal_layers']}")
    supply_top = limits["routing"]["top_supply_layer"]
    report.check(max(map(layer_number, layout["supply_layers"])) <= layer_number(supply_top),
                 f"supply grid on {sorted(layout['supply_layers'], key=layer_number)}, up to {supply_top}")
    return width, height


def check_pins(config, layout, width, height, report):
    pins = layout["pins"]
    for edge, key, y_edge in (("north", "north_pins", height), ("south", "south_pins", 0.0)):
        words = tcl_list(config[key])
        for patterns, start, end in zip(words[0::3], words[1::3], words[2::3]):
            regex = re.compile("^(" + "|".join(re.escape(p).replace(r"\*", ".*") for p in tcl_list(patterns)) + ")$")
            names = [n for n in pins if regex.match(n) or regex.match(n.split("[")[0])]
            low, high = float(start) * width, float(end) * width
            wrong = [n for n in names if abs(pins[n]["y"] - y_edge) > 0.5 or not low <= pins[n]["x"] <= high
                     or pins[n]["layer"] != config["pin_layer_north_south"]]
            report.check(names and not wrong, f"{len(names)} pins of {patterns} on the {edge} edge, "
                         f"{low:.1f} to {high:.1f} um{' (' + wrong[0] + ')' if wrong else ''}")


def trace_chains(config, layout, macros, report, ports):
    """Follow each chain from its scan input through SI pins to its scan output."""
    nets, components, pins = layout["nets"], layout["components"], layout["pins"]
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst != "PIN":
                loads.setdefault(net, []).append((inst, pin))
    output_net, outputs_of = {}, {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst != "PIN" and macros[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                output_net[(inst, pin)] = net
                outputs_of.setdefault(inst, []).append(net)

    def follow(net):
        """The scan flop whose SI the net reaches through buffers and inverters alone, with the number of
        them on the way and every net reached."""
        depth = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop(0)
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    return inst, depth[current], depth
            for inst, pin in loads.get(current, []):
                if BUFFERS.match(components[inst]["master"]):
                    for out in outputs_of.get(inst, []):
                        if out not in depth:
                            depth[out] = depth[current] + 1
                            queue.append(out)
        return None, 0, depth

    # Repair after stitching can put buffers into a link, so a link is followed through them
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    chained = {}
    for port in ports:
        chain, buffers = [], 0
        flop, passed, reached = follow(pins[f"scan_in[{port}]"]["net"])
        while flop and flop not in chained:
            chained[flop] = port
            chain.append(flop)
            buffers += passed
            flop, passed, reached = follow(output_net.get((flop, "QN")))
        ends = bool(chain) and flop is None and pins[f"scan_out[{port}]"]["net"] in reached
        report.check(ends, f"chain {port}: scan_in[{port}] through {len(chain)} flops to scan_out[{port}] "
                     f"({buffers} buffer stage{'s' * (buffers != 1)})")
        yield port, chain
    missing = scan_flops - set(chained)
    report.check(not missing, f"every one of {len(scan_flops)} scan flops in a chain ({len(missing)} not)")


def check_slice(config, layout, macros, width, report):
    components = layout["components"]
    srams = sorted((c["x"], n) for n, c in components.items() if c["master"] == "fakeram_256x128")
    report.check(len(srams) == 2, "two 256x128 SRAMs")
    if len(srams) == 2:
        west, east = components[srams[0][1]], components[srams[1][1]]
        box_east = outline(east, macros)
        # The kit's pins are on the macro's west edge: mirrored (FN) they face east
        report.check(west["x"] == 0 and west["orient"] == "FN", f"west SRAM flush west, mirrored (MY), pins east")
        report.check(abs(box_east[2] - width) < 1e-3 and east["orient"] == "N", "east SRAM flush east, R0, pins west")
        state = [c for c in components.values() if c["master"] == "fakeram7_256x32"]
        inner = state and outline(west, macros)[2] < state[0]["x"] and outline(state[0], macros)[2] < east["x"]
        report.check(bool(inner) and state[0]["orient"] in ("N", "FN"), "256x32 SRAM between them, beside the pipeline")


CLOCK_CELLS = re.compile(r"^(BUF|INV|HB\d|ICG|CKINV|CKBUF)")


def clock_source(layout, macros):
    """The clock port that reaches a flop's clock pin through buffers, inverters and clock gates."""
    nets, components = layout["nets"], layout["components"]
    driver = {}
    for net, terms in nets.items():
        for name, pin in terms:
            if name == "PIN":
                if pin in layout["pins"] and layout["pins"][pin]["net"] == net:
                    driver.setdefault(net, ("PIN", pin))
            elif macros[components[name]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (name, pin)
    pin_net = {}
    for net, terms in nets.items():
        for name, pin in terms:
            pin_net[(name, pin)] = net
    pin_nets = {p["net"]: n for n, p in layout["pins"].items()}

    def source(name, pin, depth=0):
        net = pin_net.get((name, pin))
        if net is None or depth > 40:
            return None
        if net in pin_nets and macros.get(components.get(name, {}).get("master"), {}).get("pins", {}).get(pin) != "OUTPUT":
            if driver.get(net, ("PIN",))[0] == "PIN":
                return pin_nets[net]
        cell, out = driver.get(net, (None, None))
        if cell is None:
            return None
        if cell == "PIN":
            return out
        master = components[cell]["master"]
        if not CLOCK_CELLS.match(master):
            return None
        inputs = [p for p, d in macros[master]["pins"].items() if d == "INPUT" and p in ("A", "CLK")]
        return source(cell, inputs[0], depth + 1) if inputs else None

    return source


def slice_order(components):
    return sorted((n for n, c in components.items() if c["master"] == "hpt_slice"),
                  key=lambda n: int(re.sub(r"\D", "", n)))


def check_outline(layout, macros, report):
    """The die's aspect ratio, and the channels between neighbouring slices of each row."""
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    target, margin = OUTLINE_RATIO
    report.check(abs(ratio - target) <= margin * target + 1e-9, f"outline {width:.1f} x {height:.1f} um, "
                 f"{ratio:.2f} to 1, target {target:g} to 1 within {margin:.0%}", "layout_hpt_top_outline")

    components = layout["components"]
    slices = slice_order(components)
    if len(slices) != 8:
        report.check(False, f"eight slices for the channels ({len(slices)})", "layout_hpt_top_channels")
        return
    boxes = [outline(components[n], macros) for n in slices]
    channels = [boxes[i + 1][0] - boxes[i][2] for row in (0, 4) for i in range(row, row + 3)]
    report.check(all(0 < c <= CHANNEL_MAX_UM + 1e-6 for c in channels),
                 f"channels {', '.join(f'{c:.3f}' for c in channels)} um, at most {CHANNEL_MAX_UM:g}",
                 "layout_hpt_top_channels")


def check_size(level, layout, macros, report, planned=None, slvt_max=SLVT_MAX):
    """Placed instances, the same at every level: standard cells with taps and end caps, fill and macros left out."""
    planned, margin = planned or INSTANCES[level]
    masters = [c["master"] for c in layout["components"].values()]
    cells = [m for m in masters if not macros[m]["block"] and not macros[m]["fill"]]
    taps = sum(macros[m]["tap"] for m in cells)
    fill = sum(macros[m]["fill"] for m in masters)
    blocks = sum(macros[m]["block"] for m in masters)
    slvt = sum(bool(SLVT.search(m)) for m in cells)
    share = slvt / len(cells) if cells else 0.0
    report.check(abs(len(cells) - planned) <= margin,
                 f"{len(cells)} instances with taps and end caps ({taps} of them, {len(cells) - taps} other cells; "
                 f"{fill} fill cells and {blocks} macros not counted), planned {planned} within {margin}",
                 f"layout_{level}_instances")
    report.check(bool(cells) and share <= slvt_max, f"SLVT {slvt} of {len(cells)} instances, {share:.1%}, "
                 f"at most {slvt_max:.0%}", f"layout_{level}_slvt")


def check_top(config, layout, macros, width, height, report):
    components, pins = layout["components"], layout["pins"]
    check_outline(layout, macros, report)

    slices = slice_order(components)
    report.check(len(slices) == 8, f"eight slices ({len(slices)})")
    if len(slices) != 8:
        return
    boxes = {n: outline(components[n], macros) for n in slices}
    north = [components[n] for n in slices[:4]]
    south = [components[n] for n in slices[4:]]
    report.check(all(c["orient"] == "N" for c in north), "slices 0 to 3 R0")
    report.check(all(c["orient"] == "FS" for c in south), "slices 4 to 7 MX")
    report.check(all(abs(boxes[slices[i]][0] - boxes[slices[i + 4]][0]) < 1e-3
                     and boxes[slices[i + 4]][3] < boxes[slices[i]][1] for i in range(4)), "slice i + 4 under slice i")
    xs = [boxes[n][0] for n in slices[:4]]
    report.check(xs == sorted(xs), "slices in order from the west")
    spine = boxes[slices[0]][1] - boxes[slices[4]][3]
    strips = (height - boxes[slices[0]][3], boxes[slices[4]][1])
    print(f"     spine {spine:.2f} um, edge strips {strips[0]:.2f} and {strips[1]:.2f} um, "
          f"west column {boxes[slices[0]][0]:.2f} um")

    regfiles = [c for c in components.values() if c["master"].startswith("fakeregfile")]
    report.check(len(regfiles) == 6 and all(c["orient"] == "FN" and outline(c, macros)[2] < boxes[slices[0]][0]
                                            for c in regfiles), "six heap register files in the west column, MY")

    # Channel ports over their own slice, on the die edge that the slice's channel pins face
    wrong = []
    channel_ports = [n for n in pins if n.startswith("ch_")]
    for name in channel_ports:
        base, bit = re.match(r"(\w+)\[(\d+)\]", name).groups()
        width_bits = 40 if base.endswith("addr") else 16 if base.endswith("field") else 1
        index = int(bit) // width_bits
        box = boxes[slices[index]]
        edge_y = height if index < 4 else 0.0
        pin = pins[name]
        if abs(pin["y"] - edge_y) > 0.5 or not box[0] <= pin["x"] <= box[2] or pin["layer"] != config["pin_layer_north_south"]:
            wrong.append(name)
    report.check(channel_ports and not wrong, f"{len(channel_ports)} channel ports over their slices"
                 f"{' (' + wrong[0] + ')' if wrong else ''}")
    words = tcl_list(config["west_pins"])
    for patterns, start, end in zip(words[0::3], words[1::3], words[2::3]):
        regex = re.compile("^(" + "|".join(re.escape(p).replace(r"\*", ".*") for p in tcl_list(patterns)) + ")$")
        names = [n for n in pins if regex.match(n) or regex.match(n.split("[")[0])]
        low, high = float(start) * height, float(end) * height
        bad = [n for n in names if pins[n]["x"] > 0.5 or not low <= pins[n]["y"] <= high
               or pins[n]["layer"] != config["pin_layer_west"]]
        report.check(names and not bad, f"{len(names)} pins of {patterns} on the west edge, {low:.1f} to {high:.1f} um"
                     f"{' (' + bad[0] + ')' if bad else ''}")

    # Supply meshes by area
    straps = layout["straps"]
    rows = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values()))
    columns = [(boxes[n][0], boxes[n][2]) for n in slices[:4]]
    over_slice = [box for layer, box in straps.get("VDD", []) if layer in ("M8", "M9")
                  and any(overlaps(box, b) for b in boxes.values())]
    report.check(not over_slice, "VDD mesh clear of the slices")
    stray = [box for layer, box in straps.get("VDD_HP", []) if layer in ("M8", "M9")
             and not (rows[0] <= box[1] and box[3] <= rows[1]
                      and (layer == "M8" or any(x1 <= box[0] and box[2] <= x2 for x1, x2 in columns)))]
    report.check("VDD_HP" in straps and not stray, "VDD_HP mesh over the slice rows and columns only")

    # Chains: the slices' own through the top's scan ports, the top's by clock
    source = clock_source(layout, macros)
    chains = dict(trace_chains(config, layout, macros, report, [16, 17, 18, 19, 20, 21]))
    expected = {16: "core_clk", 17: "core_clk", 18: "core_clk", 19: "core_clk", 20: "ring_clk", 21: "tck"}
    for port, chain in chains.items():
        clocks = {source(flop, "CLK") for flop in chain}
        report.check(clocks == {expected[port]}, f"chain {port} on {expected[port]} only ({sorted(map(str, clocks))})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["hpt_slice", "hpt_top"])
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder (default: build)")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (default: BUILD/LEVEL/3_place.def)")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"), help="open items by key")
    args = parser.parse_args()

    config = settings(args.level)
    limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
    build = Path(args.build)
    layout = read_def(args.def_file or build / args.level / "3_place.def")
    lefs = list((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM / "lef" / f"{name}.lef" for name in tcl_list(config["kit_macros"])]
    if args.level == "hpt_top":
        lefs.append(build / "hpt_slice" / "views" / "hpt_slice.lef")
    macros = lef_macros(lefs)

    report = Report(pending_keys(Path(args.pending)))
    width, height = check_common(args.level, config, layout, macros, limits, report)
    if args.level == "hpt_slice":
        check_pins(config, layout, width, height, report)
        check_slice(config, layout, macros, width, report)
        chains = dict(trace_chains(config, layout, macros, report, [0, 1]))
        lengths = [len(c) for c in chains.values()]
        report.check(max(lengths) - min(lengths) <= 1, f"chains balanced: {lengths}")

    else:
        check_top(config, layout, macros, width, height, report)

    # The size targets count the cells that the flow adds up to the final layout
    if layout["routed"]:
        check_size(args.level, layout, macros, report)

    print(f"{args.level}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
