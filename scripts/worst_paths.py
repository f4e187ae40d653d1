#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Lists the worst setup and hold paths of a sign-off run's timing reports, over its modes, by corner.")
parser.add_argument("run", help="a sign-off run's folder (with timing/MODE/CORNER/setup.rpt and hold.rpt)")
parser.add_argument("--count", type=int, default=5, help="paths of each kind and corner")
args = parser.parse_args()

timing = Path(args.run) / "timing"
if not timing.is_dir():
    sys.exit(f"{timing}: no timing reports")

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+).*?^\s+(-?[\d.]+)\s+slack \((\w+)\)",
                  re.M | re.S)
found = {}
for report in sorted(timing.glob("*/*/*.rpt")):
    kind = report.stem
    if kind not in ("setup", "hold"):
        continue
    mode, corner = report.parent.parent.name, report.parent.name
    text = report.read_text()
    paths = PATH.findall(text)
    if text.count("slack (") != len(paths):
        sys.exit(f"{report}: {text.count('slack (')} slack lines but {len(paths)} paths read")
    for start, end, group, slack, _ in paths:
        found.setdefault((kind, corner), []).append((float(slack), mode, group, start, end))
if not found:
    sys.exit(f"{timing}: no setup or hold paths")

# A path that several modes share is listed once, with its modes
for (kind, corner), paths in sorted(found.items()):
    print(f"{kind} at {corner}:")
    merged = {}
    for slack, mode, group, start, end in paths:
        merged.setdefault((slack, group, start, end), []).append(mode)
    for (slack, group, start, end), modes in sorted(merged.items())[:args.count]:
        print(f"  {slack * 1000:+7.1f} ps  {group:10s} {start} -> {end}  ({', '.join(sorted(modes))})")
