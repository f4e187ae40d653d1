#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Adds each rail's static IR drop over both levels from their sign-off reports, at 1.25 times peak.")
parser.add_argument("slice_report", help="report.json of the slice's sign-off run")
parser.add_argument("top_report", help="report.json of the top's sign-off run")
parser.add_argument("--limit", type=float, default=3.0, help="drop in % of the supply at 1.25 times peak")
parser.add_argument("--factor", type=float, default=1.25, help="peak power factor")
args = parser.parse_args()

# The slice's own VDD is the switched rail VDD_HP at the top; ground is one net
RAILS = {
    "VDD": [("top", "VDD")],
    "VDD_HP": [("slice", "VDD"), ("top", "VDD_HP")],
    "VSS": [("slice", "VSS"), ("top", "VSS")],
}


def drops(path):
    try:
        report = json.loads(Path(path).read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{path}: no IR result ({error})")
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not value:
            sys.exit(f"{path}: unreadable IR item {item.get('name')}: {item.get('text')!r}")
        found[match.group(1)] = float(value.group(1))
    return report.get("verdict", "?"), found


levels = {"slice": drops(args.slice_report), "top": drops(args.top_report)}
failed = False
for rail, parts in RAILS.items():
    terms = []
    for level, net in parts:
        verdict, found = levels[level]
        if net not in found:
            sys.exit(f"the {level} report has no IR drop for {net}")
        terms.append((level, net, found[net]))
    total = sum(value for _, _, value in terms) * args.factor
    ok = total <= args.limit
    failed |= not ok
    sum_text = " + ".join(f"{level} {net} {value:.3f}%" for level, net, value in terms)
    print(f"{'pass' if ok else 'FAIL'} {rail}: ({sum_text}) x {args.factor:g} = {total:.3f}% (at most {args.limit:g}%)")
sys.exit(1 if failed else 0)
