#!/usr/bin/env python3
"""Copy of the RTL, bench and design files with an ECO's patches applied, and design files that name it."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json", "designs"]
DESIGN_FILES = ["design.json", "designs/hpt_slice.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.is_absolute():
        sys.exit("eco sources: give the copy's folder relative to the project's root")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco sources: {patch} does not apply")

    # Sources and bench files of the copy are named from the project's root, the rest stays where it is
    def moved(path):
        return str(out / path) if (out / path).is_file() and path.split("/")[0] in ("rtl", "tb") else path

    for name in DESIGN_FILES:
        design = json.loads((out / name).read_text())
        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        (out / name).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: {out} with {len(arguments.patches)} patches")


if __name__ == "__main__":
    main()
