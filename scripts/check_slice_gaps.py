#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import simulation

ROOT = simulation.ROOT
BENCH = ROOT / "tb" / "hpt_slice_gaps_tb.sv"
TOP = "hpt_slice_gaps_tb"
MARKER = "SLICE GAPS PASS"
BENCH_FAIL = "SLICE GAPS FAIL"
ECO_PATCH = ROOT / "eco" / "rtl.patch"
LP_PATCH = ROOT / "lp" / "rtl.patch"
PATCHES = ROOT / "formal" / "survivors" / "patches"

# Each test and the mutants of the slice that it must catch
TESTS = {
    "drain_spine": ["slice_fwd_empty"],
    "backpressure": ["slice_wbq_shadow_reset", "slice_wbq_shadow_match_only", "slice_wbq_shadow_count_always"],
    "refetch": ["slice_wbq_stale_entry5"],
    "wlk_idle": ["slice_pipe_wlk_in_flight"],
    "lru": ["slice_pipe_write_lru"],
    "parity": ["slice_pipe_parity_way"],
}

parser = argparse.ArgumentParser(description="Slice tests for the observable mutant survivors, on the RTL of each release "
                                             "and on each mutant, where they must fail.")
parser.add_argument("--work", default=simulation.WORK / "slice_gaps", help="folder for the runs")
parser.add_argument("--jobs", type=int, default=4, help="simulations at once, one thread each")
parser.add_argument("--timeout", type=int, default=120, help="seconds per simulation")
parser.add_argument("--tests", nargs="*", default=list(TESTS), help="tests to run")
args = parser.parse_args()

work = Path(args.work).resolve()
os.environ["THREADS"] = "1"


def patched_files(patch):
    names = [line.split()[1].split("/", 1)[1] for line in patch.read_text().splitlines() if line.startswith("+++ ")]
    if not names:
        raise SystemExit(f"{patch} names no file")
    return names


def source_tree(folder, patches):
    """A folder of the RTL files that the patches change, to override the design's files of the same name."""
    if folder.exists():
        shutil.rmtree(folder)
    for patch in patches:
        for name in patched_files(patch):
            if not (folder / name).exists():
                (folder / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(ROOT / name, folder / name)
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch.name} does not apply: {result.stdout}{result.stderr}")
    return folder / "rtl"


# Sources: the slice's RTL, the memory models and the bench
design = simulation.design_sources(ROOT / "designs" / "hpt_slice.json")
sources = design + simulation.macro_models(design)

# Runs: every test on each release's RTL, then each test's mutants on each. Release 1.2's slice adds the clock
# gate wrapper, whose kit cell comes from the cell models.
bases = {"release": [], "eco": [ECO_PATCH], "lp": [ECO_PATCH, LP_PATCH]}
extra_sources = {"lp": [ROOT / "rtl" / "hpt_clock_gate.sv"]}
libraries = {"lp": simulation.cell_libraries(work)}
runs = []
for base, base_patches in bases.items():
    override = source_tree(work / base / "design" / "src", base_patches) if base_patches else None
    for test in args.tests:
        runs.append((base, "design", test, override))
for base, base_patches in bases.items():
    for test in args.tests:
        for mutant in TESTS[test]:
            patch = PATCHES / f"{mutant}.patch"
            if not patch.is_file():
                sys.exit(f"{patch} is missing")
            override = source_tree(work / base / mutant / "src", base_patches + [patch])
            runs.append((base, mutant, test, override))


def run(entry):
    base, variant, test, override = entry
    folder = work / base / variant / test
    start = time.monotonic()
    passed, log = simulation.simulate(TOP, simulation.with_overrides(sources, override) + extra_sources.get(base, []) + [BENCH],
                                      libraries.get(base, []), folder,
                                      plusargs=[f"+test={test}"], marker=MARKER, timeout=args.timeout)
    return passed, log, time.monotonic() - start, folder


status = 0
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for entry, (passed, log, seconds, folder) in zip(runs, pool.map(run, runs)):
        base, variant, test, _ = entry
        if variant == "design":
            verdict = "pass" if passed else "FAIL"
            failed = not passed
        else:
            # A mutant counts as caught only where the bench itself reported the failure, so a run that did not
            # start or was stopped by the time limit fails the check.
            caught = not passed and any(BENCH_FAIL in line for line in log.splitlines())
            verdict = "caught" if caught else ("MISSED" if passed else "UNCLEAR")
            failed = not caught
        errors = [line.strip() for line in log.splitlines() if "error" in line.lower()]
        first = next((line for line in errors if BENCH.name in line), errors[0] if errors else "")
        detail = f"  {first[:150]}" if (failed or variant != "design") and first else ""
        print(f"{base:8} {test:13} {variant:30} {verdict:7} {seconds:6.1f} s{detail}", flush=True)
        if failed:
            print(f"         log in {folder}")
            status = 1

print("slice gaps: " + ("pass" if status == 0 else "FAIL"))
sys.exit(status)
