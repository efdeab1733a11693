#!/usr/bin/env python3
"""Revision B sources"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the base sources and apply the ECO's patches to the copy.")
parser.add_argument("--out", required=True, help="folder of the copy, below the project root")
parser.add_argument("--patches", nargs="+", required=True, help="patches in the order they apply")
args = parser.parse_args()

root = Path.cwd()
out = Path(args.out)
if out.is_absolute() or ".." in out.parts:
    sys.exit("revision B sources: --out must lie below the project root")

# Copy the base
print(f"== revision B sources: copying the base into {out}")
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in ["rtl", "tb", "tests", "model"]:
    shutil.copytree(root / name, out / name)
shutil.copy2(root / "design.json", out / "design.json")

# Apply the patches
for patch in args.patches:
    print(f"== revision B sources: applying {patch}")
    with open(root / patch) as stream:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--reject-file=-"],
                                cwd=out, stdin=stream, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"revision B sources: {patch} does not apply")

# Generate the cases of revision B with its model
print("== revision B sources: generating the cases with the revision B model")
subprocess.run([sys.executable, "model/gen_cases.py", "--revision", "b"], cwd=out, check=True)

# Point the design description at the copy
# Sign-off and the testbench run from the project root, so every path gets the copy's folder, and each bench run
# reads its programs from the copy's cases.
design = json.loads((out / "design.json").read_text())
design["files"] = [str(out / name) for name in design["files"]]
design["inc"] = [str(out / name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [str(out / name) for name in bench["files"]]
bench["inc"] = [str(out / name) for name in bench["inc"]]
bench["data"] = [str(out / name) for name in bench["data"]]
bench["plusargs"] = [f"{run} +cases={out / 'tests' / 'cases'}/" for run in bench["plusargs"]]
design["model"] = str(out / design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# Point the four-state check's file list at the copy
file_list = out / "tests" / "xcheck.f"
lines = []
for line in file_list.read_text().splitlines():
    if line.startswith(("rtl/", "tests/", "tb/")):
        line = str(out / line)
    lines.append(line)
file_list.write_text("\n".join(lines) + "\n")
print(f"== revision B sources: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {out}")
