#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Each written SDC of a hand-off, read back alone by the timer on the hand-off's netlist, parasitics and "
                "Liberty, gives the sign-off's worst setup and hold slack at its mode and corner.")
parser.add_argument("design", help="module name of the level")
parser.add_argument("--netlist", required=True, help="the hand-off's netlist of the level")
parser.add_argument("--spef", required=True, help="the hand-off's parasitics of the level")
parser.add_argument("--sdc", required=True, help="folder of the written SDCs, one MODE_CORNER.sdc each")
parser.add_argument("--modes", nargs="+", required=True, help="modes as the sign-off names them")
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TAG", "LIBERTY"),
                    help="corner as the hand-off names it, as the sign-off names it, and the Liberty files read there, "
                         "separated by spaces")
parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
parser.add_argument("--logs", required=True, help="folder for the timer sessions' logs")
parser.add_argument("--timer", default="sta -no_splash -threads 1 -exit", help="timer command line, before the script")
parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
parser.add_argument("--no-run", action="store_true", help="decide from the logs already in the logs folder")
args = parser.parse_args()

TOLERANCE_PS = 1.0
READER = Path(__file__).resolve().with_name("read_handoff_sdc.tcl")
SOURCING = re.compile(r"^\s*(source|read_sdc|include)\b")
WARNING = re.compile(r"^(Warning\b|\[WARNING )")
ERROR = re.compile(r"^(Error\b|Critical\b|\[ERROR )")
SLACK = re.compile(r"^slack (setup|hold) (\S+)$")

# The kit's tap cells are physical only and have no Liberty, so the netlist reader makes black boxes of them
ALLOWED = [re.compile(r"module TAPCELL_\S+ not found\. Creating black box")]

violations = []
logs = Path(args.logs)
logs.mkdir(parents=True, exist_ok=True)
runs = [(mode, name, tag, liberty) for mode in args.modes for name, tag, liberty in args.corner]


# INPUTS
for label, path in (("netlist", args.netlist), ("parasitics", args.spef)):
    if not Path(path).is_file():
        violations.append(f"{label} {path} is missing")
for name, _, liberty in args.corner:
    if not liberty.split():
        violations.append(f"{name}: no Liberty given")
    for path in liberty.split():
        if not Path(path).is_file():
            violations.append(f"{name}: Liberty {path} is missing")

for mode, name, _, _ in runs:
    sdc = Path(args.sdc) / f"{mode}_{name}.sdc"
    if not sdc.is_file():
        violations.append(f"{sdc.name} is missing")
        continue
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if SOURCING.match(line):
            violations.append(f"{sdc.name} line {number} reads another file: {line.strip()}")


# SESSIONS
# One fresh timer session a mode and corner, with the written SDC alone
def session(run):
    mode, name, _, liberty = run
    log = logs / f"{args.design}_{mode}_{name}.log"
    if args.no_run:
        return
    environment = dict(os.environ, LIBERTY_FILES=liberty, NETLIST=args.netlist, TOP_MODULE=args.design,
                       SPEF_FILE=args.spef, SDC_FILE=str(Path(args.sdc) / f"{mode}_{name}.sdc"))
    with open(log, "w") as out:
        try:
            status = subprocess.run([*shlex.split(args.timer), str(READER)], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as problem:
            out.write(f"Error: the timer did not run: {problem}\n")
            status = -1
    with open(log, "a") as out:
        out.write(f"read-back: exit {status}\n")


with ThreadPoolExecutor(max(1, args.jobs)) as pool:
    list(pool.map(session, runs))


def read_log(mode, name):
    """Worst slack in ps by check, and what went wrong in the session. A check missing from the slack is named in
    the problems."""
    label = f"{mode}_{name}"
    log = logs / f"{args.design}_{label}.log"
    if not log.is_file():
        return {}, [f"{label}: no log {log}", f"{label}: the session gave no setup slack",
                    f"{label}: the session gave no hold slack"]
    found = {}
    problems = []
    phase = "design"
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if line == "read-back: constraints":
            phase = "constraints"
        elif line == "read-back: timing":
            phase = "timing"
        elif line == "read-back: end":
            ended = True
        elif line.startswith("read-back: sources "):
            problems.append(f"{label}: the SDC sources {line.split(' ', 2)[2]}")
        elif line.startswith("read-back: exit "):
            if line != "read-back: exit 0":
                problems.append(f"{label}: the timer ended with {line.split()[-1]}")
        elif ERROR.match(line):
            problems.append(f"{label}: {line}")
        elif WARNING.match(line):
            if phase == "constraints" or not any(pattern.search(line) for pattern in ALLOWED):
                problems.append(f"{label}: {line}")
        elif SLACK.match(line):
            check, value = SLACK.match(line).groups()
            if value == "none":
                problems.append(f"{label}: no {check} path is timed")
                continue
            try:
                found[check] = float(value)
            except ValueError:
                problems.append(f"{label}: {check} slack '{value}' is no number")
                continue
            if not math.isfinite(found[check]):
                problems.append(f"{label}: {check} slack '{value}' is no number")
                del found[check]
    if not ended:
        problems.append(f"{label}: the session did not finish (see {log})")
    for check in ("setup", "hold"):
        if check not in found and not any(text.startswith(f"{label}: {check} slack") or
                                           text == f"{label}: no {check} path is timed" for text in problems):
            problems.append(f"{label}: the session gave no {check} slack")
    return found, problems


# SIGN-OFF FIGURES
try:
    figures = json.loads(Path(args.report).read_text())["figures"]
except (OSError, ValueError, KeyError, TypeError) as problem:
    violations.append(f"report {args.report} is unreadable: {problem}")
    figures = {}
if not isinstance(figures, dict):
    violations.append(f"report {args.report} has no table of figures")
    figures = {}

rows = []
for mode, name, tag, _ in runs:
    found, problems = read_log(mode, name)
    violations.extend(problems)
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{tag}_ns"
        value = figures.get(key)
        signoff = value * 1000.0 if isinstance(value, (int, float)) and not isinstance(value, bool) else None
        if key not in figures:
            violations.append(f"{mode} {name}: the report has no {key}")
        elif signoff is None or not math.isfinite(signoff):
            violations.append(f"{mode} {name}: the report's {key} is no number ({value!r})")
            signoff = None
        readback = found.get(check)
        apart = None
        if readback is not None and signoff is not None:
            apart = readback - signoff
            if abs(apart) > TOLERANCE_PS:
                violations.append(f"{mode} {name} {check}: read back {readback:.3f} ps, sign-off {signoff:.3f} ps, "
                                  f"{apart:+.3f} ps apart")
        rows.append((mode, name, check, readback, signoff, apart))


# REPORT
def number(value):
    return "-" if value is None else f"{value:.3f}"


print(f"{'mode':12} {'corner':8} {'check':6} {'read back ps':>13} {'sign-off ps':>12} {'apart ps':>9}")
for mode, name, check, readback, signoff, apart in rows:
    print(f"{mode:12} {name:8} {check:6} {number(readback):>13} {number(signoff):>12} {number(apart):>9}")
for text in violations[:40]:
    print(text)
if len(violations) > 40:
    print(f"... and {len(violations) - 40} more")
print(f"{args.design}: {len(runs)} SDCs read back against {Path(args.report).name}, within {TOLERANCE_PS:g} ps")
verdict = "pass" if not violations else f"fail ({len(violations)} problems)"
print(f"SDC read-back {args.design}: {verdict}")
sys.exit(0 if not violations else 1)
