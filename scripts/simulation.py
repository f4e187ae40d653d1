import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATOR = Path(os.environ.get("SIMULATOR", ROOT / "tools" / "simulate"))
WORK = Path(os.environ.get("CHECKS_WORK", ROOT / "build" / "checks"))
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

# The kit has behavioural models for the regular threshold only; the other flavours have the same
# functions under another suffix.
KIT_SUFFIXES = ("R", "L", "SL")


def design_sources(design=ROOT / "design.json"):
    with open(design) as handle:
        files = json.load(handle)["files"]
    return [ROOT / name for name in files]


def macro_models(sources=()):
    """The memory models, after the packages that they use where sources lack them. The models read their
    stuck cells from the bench package, which the simulator needs ahead of them."""
    packages = [ROOT / "rtl" / "hpt_pkg.sv", ROOT / "tb" / "hpt_tb_pkg.sv"]
    return [package for package in packages if package not in sources] + sorted((ROOT / "macros").glob("*.sv"))


def read_list(path):
    """Source files of a list, one a line, relative to the list's folder; '#' starts a comment."""
    path = Path(path)
    sources = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            source = Path(line)
            sources.append(source if source.is_absolute() else (path.parent / source).resolve())
    return sources


def netlist_sources(path):
    """Sources of a netlist list, led by the design package, which the benches import."""
    if not Path(path).is_file():
        raise SystemExit(f"{path} is missing, so the netlist cannot be simulated")
    sources = read_list(path)
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise SystemExit(f"{path} names missing files: {', '.join(missing)}")
    package = ROOT / "rtl" / "hpt_pkg.sv"
    if package not in sources:
        sources.insert(0, package)
    return sources


def with_overrides(sources, folder):
    """Replaces each source by the file of the same name in folder, for runs on a changed module."""
    if folder is None:
        return list(sources)
    overrides = {path.name: path.resolve() for path in Path(folder).glob("*.sv")}
    replaced = [overrides.pop(source.name, source) for source in sources]
    if overrides:
        raise SystemExit(f"no source to replace by {', '.join(sorted(overrides))}")
    return replaced


def cell_libraries(work, netlist=False):
    """Kit cell models. A netlist gets every model file in each threshold flavour."""
    names = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not netlist:
        return [name for name in names if any(kind in name.name for kind in ("_SIMPLE_", "_SEQ_", "_INVBUF_"))]

    # Tap, fill and decap cells have empty models
    names.append(KIT_MODELS / "empty.v")
    libraries = list(names)
    folder = Path(work) / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    for suffix in KIT_SUFFIXES[1:]:
        for name in names:
            text = name.read_text()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            copy = folder / f"{name.stem}_{suffix}.v"
            copy.write_text(text)
            libraries.append(copy)
    return libraries


def simulate(top, sources, libraries, work, plusargs=(), marker="PASS", timeout=600):
    """Runs the simulator; passes only on exit status 0 with the marker line in the log."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    arguments = work / f"{top}.f"
    lines = [str(source) for source in sources]
    lines += [f"-v {library}" for library in libraries]
    arguments.write_text("\n".join(lines) + "\n")

    command = [str(SIMULATOR), top, str(arguments), str(work), *plusargs]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        log = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        log = f"stopped after {timeout} s\n"
        status = -1
    (work / f"{top}.log").write_text(log)

    passed = status == 0 and any(line.strip().endswith(marker) for line in log.splitlines())
    return passed, log


def report(name, passed, log, work):
    """Prints the errors of a run and its verdict; returns the exit status."""
    for line in log.splitlines():
        if re.match(r"\s*%?(error|fatal)\b", line, re.I) or re.search(r": (error|fatal)\b", line, re.I) \
                or "assertion" in line.lower():
            print(line)
    print(f"{name}: {'pass' if passed else 'FAIL'} (log in {work})")
    return 0 if passed else 1
