#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

import simulation
from netlist import Netlist

parser = argparse.ArgumentParser(
    description="Shifts a pattern through every scan chain of a netlist; each must come out after exactly its length.")
parser.add_argument("chains", help="chain description (JSON) that the layout flow writes")
parser.add_argument("--files", required=True, help="list of the netlist's sources, one a line")
parser.add_argument("--work", help="folder for the run")
parser.add_argument("--extra", type=int, default=64, help="bits checked at each chain's output")
args = parser.parse_args()

# CHAIN DESCRIPTION
# A JSON object written by the layout flow:
#   design           module of the netlist
#   shift_period_ns  shift clock period, 10.0 if absent
#   clocks           inputs that toggle together at that period
#   hold             inputs held at 1 or 0 during the shift; every other input is held at 0
#   chains           objects with name, clock, scan_in and scan_out (port bits as the netlist names them,
#                    such as "scan_in[3]"), length (shift cycles from scan_in to scan_out, one a flop but
#                    for a falling-edge flop right after a rising-edge one), flops (the count reported, the
#                    length if absent) and inverting (true when scan_out shows the complement of the bit
#                    shifted in, as after an odd number of QN links)
for path in (args.chains, args.files):
    if not Path(path).is_file():
        raise SystemExit(f"scan shift: {path} is missing, so the chains cannot be checked")
description = json.loads(Path(args.chains).read_text())
design = description["design"]
period = float(description.get("shift_period_ns", 10.0))
clocks = description["clocks"]
hold = description.get("hold", {})
chains = description["chains"]
if not chains:
    raise SystemExit(f"{args.chains} lists no chain")

sources = simulation.read_list(args.files)
work = Path(args.work) if args.work else simulation.WORK / f"scan_{design}"
ports = {}
for source in sources:
    try:
        netlist = Netlist(source, design)
    except ValueError:
        continue
    ports = {name: (direction, netlist.ranges.get(name)) for name, direction in netlist.ports.items()}
    break
if not ports:
    raise SystemExit(f"no source of {args.files} holds module {design}")

for name in list(hold) + clocks:
    if name not in ports or ports[name][0] != "input":
        raise SystemExit(f"{name} is no input of {design}")

# Scan shift mode, whatever the description holds
for name in ("scan_en", "test_mode"):
    if name in ports:
        hold[name] = 1

# Every scan port bit must stand in exactly one chain
for direction, key in (("input", "scan_in"), ("output", "scan_out")):
    if key not in ports:
        continue
    span = ports[key][1]
    expected = {f"{key}[{bit}]" for bit in range(min(span), max(span) + 1)} if span else {key}
    listed = [chain[key] for chain in chains]
    if sorted(listed) != sorted(expected):
        left_out = sorted(expected - set(listed))
        raise SystemExit(f"the chains of {args.chains} do not use each {key} bit once (left out: {left_out})")

# PATTERNS
draw = random.Random(1)
patterns = [[draw.randint(0, 1) for _ in range(chain["length"] + args.extra)] for chain in chains]
total = max(len(pattern) for pattern in patterns)


def width(span):
    return f"[{span[0]}:{span[1]}] " if span else ""


# BENCH
lines = ["module hpt_scan_shift_tb;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
for name, (direction, span) in sorted(ports.items()):
    kind = "logic" if direction == "input" else "wire "
    lines.append(f"  {kind} {width(span)}{name};")
lines.append("")
lines.append(f"  {design} dut (")
lines.append(",\n".join(f"    .{name} ({name})" for name in sorted(ports)))
lines += ["  );", ""]
for index, pattern in enumerate(patterns):
    bits = "".join(str(bit) for bit in reversed(pattern))
    lines.append(f"  localparam bit [{len(pattern) - 1}:0] PATTERN_{index} = {len(pattern)}'b{bits};")
lines += ["", "  int mismatches [{}];".format(len(chains)), "  int unknown [{}];".format(len(chains)), ""]

lines.append("  initial begin")
for name, (direction, span) in sorted(ports.items()):
    if direction == "input":
        value = "'1" if int(hold.get(name, 0)) else "'0"
        lines.append(f"    {name} = {value};")
lines.append(f"    for (int chain = 0; chain < {len(chains)}; chain++) begin")
lines += ["      mismatches[chain] = 0;", "      unknown[chain] = 0;", "    end", ""]
lines.append(f"    for (int cycle = 0; cycle < {total}; cycle++) begin")
for index, chain in enumerate(chains):
    length = chain["length"]
    invert = "~" if chain.get("inverting", False) else ""
    lines.append(f"      if (cycle >= {length} && cycle < {length + args.extra}) begin")
    lines.append(f"        if ($isunknown({chain['scan_out']})) begin")
    lines.append(f"          unknown[{index}]++;")
    lines.append(f"        end else if ({chain['scan_out']} !== {invert}PATTERN_{index}[cycle - {length}]) begin")
    lines.append(f"          mismatches[{index}]++;")
    lines.append("        end")
    lines.append("      end")
    lines.append(f"      {chain['scan_in']} = cycle < {length + args.extra} ? PATTERN_{index}[cycle] : 1'b0;")

# Inputs change and outputs are sampled a quarter period before the rising edge, and the falling edge follows
# half a period after it. No edge then meets a change of the scan inputs, and a falling-edge flop at the head
# of a chain takes its bit a full cycle ahead of the rising-edge flop behind it.
lines.append(f"      #({period / 4});")
for clock in clocks:
    lines.append(f"      {clock} = 1'b1;")
lines.append(f"      #({period / 2});")
for clock in clocks:
    lines.append(f"      {clock} = 1'b0;")
lines.append(f"      #({period / 4});")
lines += ["    end", ""]
lines.append("    begin")
lines.append("      int failed;")
lines.append("      failed = 0;")
for index, chain in enumerate(chains):
    name = chain.get("name", chain["scan_out"])
    lines.append(f"      if (mismatches[{index}] != 0 || unknown[{index}] != 0) begin")
    lines.append("        failed++;")
    lines.append(f"        $error(\"chain {name}: %0d of {args.extra} bits wrong and %0d unknown after "
                 f"{chain['length']} shifts\", mismatches[{index}], unknown[{index}]);")
    lines.append("      end else begin")
    lines.append(f"        $display(\"chain {name}: {chain.get('flops', chain['length'])} flops, pass\");")
    lines.append("      end")
lines.append("      if (failed == 0) begin")
lines.append("        $display(\"SCAN SHIFT PASS\");")
lines.append("      end")
lines.append("    end")
lines += ["    $finish;", "  end", "", "endmodule", ""]

work.mkdir(parents=True, exist_ok=True)
bench = work / "hpt_scan_shift_tb.sv"
bench.write_text("\n".join(lines))

sources += simulation.macro_models(sources)
sources.append(bench)
libraries = simulation.cell_libraries(work, netlist=True)
passed, log = simulation.simulate("hpt_scan_shift_tb", sources, libraries, work, marker="SCAN SHIFT PASS")
for line in log.splitlines():
    if line.startswith("chain "):
        print(line)
sys.exit(simulation.report(f"scan shift of {design}", passed, log, work))
