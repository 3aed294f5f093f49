#!/usr/bin/env python3
"""Copies the sources of the frozen design and applies the patches of an ECO or a configuration.

Usage: eco_sources.py FOLDER OUTPUT_FOLDER [--skip PATCH ...] [--define NAME=VALUE ...]

The folders rtl, tb, tests and model and design.json are copied into
OUTPUT_FOLDER, each patch of FOLDER is applied there in name order (those named by
--skip aside), each --define is added to the defines of the copied
design.json, and the file lists of the copied design.json and of the unit
benches are made to point into the copy, so that the patched design is read
from the project's root.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco")
    parser.add_argument("output")
    parser.add_argument("--skip", action="append", default=[], help="a patch left out, by file name")
    parser.add_argument("--define", action="append", default=[], help="a define of the RTL and bench, NAME=VALUE")
    args = parser.parse_args()
    eco, output = Path(args.eco), Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    for folder in ("rtl", "tb", "tests", "model"):
        shutil.copytree(folder, output / folder)
    shutil.copy("design.json", output / "design.json")

    patches = [patch for patch in sorted(eco.glob("*.patch")) if patch.name not in args.skip]
    missing = set(args.skip) - {patch.name for patch in eco.glob("*.patch")}
    if missing:
        sys.exit(f"{eco} has no patch {sorted(missing)}")
    if not patches and not args.define:
        sys.exit(f"{eco} holds no patch and sets no define")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(output), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"{patch} does not apply cleanly:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    design = json.loads((output / "design.json").read_text())
    for define in args.define:
        if "=" not in define:
            sys.exit(f"--define {define}: expected NAME=VALUE")
    if args.define:
        design["defines"] = design.get("defines") or []
        design["defines"] += args.define
    design["files"] = [str(output / name) for name in design["files"]]
    design["bench"]["files"] = [str(output / name) for name in design["bench"]["files"]]
    if design["bench"].get("inc"):
        design["bench"]["inc"] = [str(output / name) for name in design["bench"]["inc"]]
    (output / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    for file_list in sorted((output / "tests" / "unit").glob("*.f")):
        lines = []
        for line in file_list.read_text().splitlines():
            if line.startswith(("rtl/", "tests/")):
                line = f"{output}/{line}"
            lines.append(line)
        file_list.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
