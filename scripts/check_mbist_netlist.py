#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import simulation

parser = argparse.ArgumentParser(
    description="MBIST of hpt_top through the TAP: every SRAM must finish and pass, and then report exactly the four "
                "memories (one of each kind) that the bench gives a stuck cell.")
parser.add_argument("--files", help="list of the netlist's sources (top and slice), one a line; default the RTL")
parser.add_argument("--override", help="folder of modules that replace the design sources of the same name")
parser.add_argument("--work", default=simulation.WORK / "mbist_netlist", help="folder for the run")
parser.add_argument("--timeout", type=int, default=600, help="seconds before the run is stopped")
args = parser.parse_args()

# SRAMS BY STATUS BIT
# MBIST_STATUS holds done in bit 0, accepted in bit 1 and fail bit n in bit n + 2
MEMORIES = [f"u_slice_{index} SRAM {name}" for index in range(8) for name in ("A", "B", "S")]
MEMORIES += [f"heap fakeregfile_64x64 bank {bank}" for bank in range(2)]
MEMORIES += [f"heap fakeregfile_32x46 bank {bank}" for bank in range(4)]

# SOURCES
netlist = args.files is not None
sources = simulation.netlist_sources(args.files) if netlist else simulation.design_sources()
sources = simulation.with_overrides(sources + simulation.macro_models(sources), args.override)
bench = simulation.ROOT / "tb"
sources += [bench / name for name in ("hpt_tb_ring.sv", "hpt_tb_tap.sv", "hpt_gate_mbist_tb.sv")]
work = Path(args.work)
libraries = simulation.cell_libraries(work, netlist)

# RUN
started = time.monotonic()
passed, log = simulation.simulate("hpt_gate_mbist_tb", sources, libraries, work, marker="MBIST NETLIST PASS",
                                  timeout=args.timeout)
seconds = time.monotonic() - started

# STATUS
# Besides the bench's verdict, the status that it read must show the run done and accepted with no fail bit
status = None
for line in log.splitlines():
    found = re.search(r"MBIST_STATUS 0x([0-9a-fA-FxXzZ]{8}) at cycle", line)
    if found:
        status = found.group(1).lower()
    if re.match(r"(BENCH FAIL|hp_switch_en rose|test hold at|MBIST_CTRL|every slice|MBIST_STATUS|MBIST_STUCK_STATUS|"
                r"slice \d|\d+ core cycles)", line):
        print(line)

if status is None:
    print("no MBIST_STATUS was read")
    passed = False
elif re.search(r"[xz]", status):
    print(f"MBIST_STATUS 0x{status} holds unknown bits")
    passed = False
else:
    value = int(status, 16)
    if not value & 1:
        print("MBIST_STATUS: not done")
        passed = False
    if not value & 2:
        print("MBIST_STATUS: not accepted")
        passed = False
    failing = [name for bit, name in enumerate(MEMORIES) if value >> (bit + 2) & 1]
    for name in failing:
        print(f"{name} fails")
    if failing:
        passed = False
    elif value & 3 == 3:
        print(f"all {len(MEMORIES)} SRAMs done and passing")

# STUCK CELLS
# The second run must flag the four memories with a stuck cell and no other
stuck = re.search(r"MBIST_STUCK_STATUS 0x([0-9a-fA-FxXzZ]{8}) expected 0x([0-9a-fA-F]{8})", log)
if not stuck:
    print("no MBIST status was read with stuck cells")
    passed = False
elif re.search(r"[xz]", stuck.group(1).lower()):
    print(f"MBIST status with stuck cells 0x{stuck.group(1)} holds unknown bits")
    passed = False
else:
    value, expected = int(stuck.group(1), 16), int(stuck.group(2), 16)
    flagged = [name for bit, name in enumerate(MEMORIES) if value >> (bit + 2) & 1]
    wanted = [name for bit, name in enumerate(MEMORIES) if expected >> (bit + 2) & 1]
    print(f"with stuck cells in {', '.join(wanted)}: flagged {', '.join(flagged) or 'none'}")
    if value != expected:
        passed = False

print(f"simulation took {seconds:.0f} s")
sys.exit(simulation.report("MBIST check", passed, log, work))
