#!/usr/bin/env python3
# Cell breakdown on small good and bad dumps

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "cell_breakdown.py")
GOOD = os.path.join(HERE, "cases", "cells_good")
BAD = os.path.join(HERE, "cases", "cells_bad")

GOOD_COUNTS = "hold cells by mode, shift only 1, functional only 1, shift and functional 1, scan output port 1"
BAD_FAULTS = [
    "FAIL  hold cell hold5: load u_b.missing_reg/SCD is not among the cells of the last stage",
    "FAIL  hold cell hold6: load u_a.second_reg/CLK is a flop pin of no known mode",
    "FAIL  hold cell hold7: remap1 sits on a loop of logic",
    "FAIL  hold cell hold8: reaches no register, memory or port",
]


def run(case, nets, out):
    os.makedirs(out, exist_ok=True)
    rst = os.path.join(out, "breakdown.rst")
    csv = os.path.join(out, "breakdown.csv")
    for path in (rst, csv):
        if os.path.exists(path):
            os.remove(path)
    command = [sys.executable, SCRIPT, os.path.join(case, "synth.cells"), os.path.join(case, "final.cells"),
               "--nets", nets, "--rst", rst, "--csv", csv]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output, end="")
    return result.returncode, output, [path for path in (rst, csv) if os.path.exists(path)]


def rejected(label, status, output, written, faults):
    """True if the breakdown failed on the bad input for each expected reason and wrote nothing."""
    problems = []
    if status == 0:
        problems.append("it passed")
    if "Traceback" in output:
        problems.append("it crashed")
    problems += [f"it missed '{fault}'" for fault in faults if fault not in output]
    if written:
        problems.append("it wrote " + ", ".join(written))
    for problem in problems:
        print(f"== {label}: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = 0

    # Place the hold cells of the good dumps
    print("== cell breakdown on tests/cases/cells_good, which must pass")
    status, output, written = run(GOOD, os.path.join(GOOD, "final.nets"), os.path.join(args.out, "good"))
    if status != 0 or GOOD_COUNTS not in output or len(written) != 2:
        print("== the breakdown did not place the good case's hold cells as expected")
        failures += 1
    else:
        with open(os.path.join(args.out, "good", "breakdown.rst")) as stream:
            if "Hold cells by mode" not in stream.read():
                print("== the report of the good case has no table of hold cells by mode")
                failures += 1

    # Reject hold cells that cannot be placed in a mode
    print("== cell breakdown on tests/cases/cells_bad, which must fail")
    status, output, written = run(BAD, os.path.join(BAD, "final.nets"), os.path.join(args.out, "bad"))
    if not rejected("unplaced hold cells", status, output, written, BAD_FAULTS):
        failures += 1

    # Reject a net dump with a line that cannot be read
    print("== cell breakdown on a garbled net dump, which must fail")
    status, output, written = run(GOOD, os.path.join(BAD, "garbled.nets"), os.path.join(args.out, "garbled"))
    if not rejected("garbled net dump", status, output, written, ["FAIL  cannot parse line 3 of"]):
        failures += 1

    if failures:
        print(f"== the cell breakdown test failed in {failures} of 3 cases")
        return 1
    print("== the cell breakdown placed the good case and rejected both bad inputs, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
