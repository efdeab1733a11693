#!/usr/bin/env python3
"""Late memory clock case"""

import argparse
import re
from pathlib import Path

# Read a routed clock report, such as build/psfp/final/clock.rpt
parser = argparse.ArgumentParser()
parser.add_argument("--from", dest="source", required=True)
parser.add_argument("--memory", default="u_counters.u_cnt3.u_macro")
parser.add_argument("--delay", type=float, default=0.25)
args = parser.parse_args()
text = Path(args.source).read_text()

# Clock the memory later at both corners, which shortens its lead over every capture flop
line = re.compile(rf"^({re.escape(args.memory)}\s+\d+\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(.*)$", re.M)


def delay(match):
    fields = list(match.groups())
    fields[1] = f"{float(fields[1]) + args.delay:.3f}"
    fields[5] = f"{float(fields[5]) - args.delay:.3f}"
    fields[9] = f"{float(fields[9]) - args.delay:.3f}"
    return "".join(fields)


text, count = line.subn(delay, text)
if count != 2:
    raise SystemExit(f"gen_clock_bad: {args.memory} found {count} times in {args.source}, expected once a corner")

# Write the case
folder = Path(__file__).parent / "cases" / "clock_bad"
folder.mkdir(parents=True, exist_ok=True)
header = f"# {args.memory} clocked {args.delay:.3f} ns late by tests/gen_clock_bad.py\n"
(folder / "clock.rpt").write_text(header + text)
print(f"gen_clock_bad: {args.memory} clocked {args.delay:.3f} ns late at both corners")
