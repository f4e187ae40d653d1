#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import simulation

parser = argparse.ArgumentParser(description="Four-state reset run of hpt_top: no control output unknown after reset.")
parser.add_argument("--files", help="list of design sources (a netlist and its models), one a line; default the RTL")
parser.add_argument("--override", help="folder of modules that replace the design sources of the same name")
parser.add_argument("--work", default=simulation.WORK / "reset_x", help="folder for the run")
args = parser.parse_args()

netlist = args.files is not None
sources = simulation.netlist_sources(args.files) if netlist else simulation.design_sources()
sources = simulation.with_overrides(sources + simulation.macro_models(sources), args.override)
sources += [simulation.ROOT / "tb" / "hpt_memory_probe.sv", simulation.ROOT / "tb" / "hpt_reset_x_tb.sv"]
work = Path(args.work)
libraries = simulation.cell_libraries(work, netlist)

passed, log = simulation.simulate("hpt_reset_x_tb", sources, libraries, work, marker="RESET CHECK PASS")
sys.exit(simulation.report("reset check", passed, log, work))
