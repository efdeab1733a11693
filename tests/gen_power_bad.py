#!/usr/bin/env python3
"""Bad workload power case"""

import argparse
import collections
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from power_breakdown import signoff_group  # noqa: E402

# Read a sign-off run's power files, such as build/signoff/psfp
parser = argparse.ArgumentParser(description="Write a small sign-off power folder with a cut line and a wrong total.")
parser.add_argument("--from", dest="source", required=True)
parser.add_argument("--out", default=str(Path(__file__).parent / "cases" / "power_bad"))
parser.add_argument("--label", help="name of the run in the files' notes, by default its folder")
parser.add_argument("--per-kind", type=int, default=30)
parser.add_argument("--excess", type=float, default=0.05, help="share added to the total power")
args = parser.parse_args()
source = Path(args.source)
lines = (source / "power" / "instances.tsv").read_text().splitlines()
head, rows = lines[0], [line.split("\t") for line in lines[1:]]
sequential = set()
clock_outputs = set()
clock_lines = []
for line in (source / "power" / "clocks.log").read_text().splitlines():
    fields = line.split()
    if fields[:2] == ["GROUP", "sequential"]:
        sequential.add(fields[2])
    elif fields[:2] == ["GROUP", "clock"]:
        clock_outputs.add(fields[2])
    elif fields[:1] == ["CLOCK"]:
        clock_lines.append(line)


# Take an even spread of each kind of instance
def kind(row):
    name, cell = row[0], row[1]
    if name.startswith(("spare_", "FILLER_", "ANTENNA_", "clkbuf_", "rebuffer", "hold", "sram_tie_")):
        return name.split("_")[0].rstrip("0123456789")
    return signoff_group(name, cell, sequential, clock_outputs)


by_kind = collections.defaultdict(list)
for row in rows:
    by_kind[kind(row)].append(row)
sample = []
for members in by_kind.values():
    step = max(1, len(members) // args.per_kind)
    sample += members[::step][:args.per_kind]
sample.sort(key=lambda row: row[0])

# Sum the sample as the sign-off groups it
sums = collections.Counter()
for row in sample:
    sums[signoff_group(row[0], row[1], sequential, clock_outputs)] += float(row[5]) * 1e3
figures = {f"{group}_power_mw": {"value": sums[group]} for group in ("clock", "sequential", "combinational", "macro")}

# Inflate the total, as if rows were lost, and cut one fill cell's line after its cell name
figures["power_mw"] = {"value": sum(sums.values()) * (1 + args.excess)}
cut = next(index for index, row in enumerate(sample) if row[0].startswith("FILLER_"))
sample[cut] = sample[cut][:2]

# Write the case
note = (f"{len(sample)} instances of {args.label or source} taken by tests/gen_power_bad.py, with the line of "
        f"{sample[cut][0]} cut short and power_mw {args.excess * 100:.0f}% over the sum")
out = Path(args.out)
(out / "power").mkdir(parents=True, exist_ok=True)
(out / "power" / "instances.tsv").write_text(f"# {note}\n{head}\n" + "".join("\t".join(row) + "\n" for row in sample))
names = {row[0] for row in sample}
groups = [f"GROUP sequential {name}" for name in sorted(sequential & names)]
groups += [f"GROUP clock {name}" for name in sorted(clock_outputs & names)]
(out / "power" / "clocks.log").write_text("\n".join([f"# {note}"] + groups + clock_lines + ["SCRIPT FINISHED", ""]))
report = {"comment": note, "name": "psfp", "checks": {"power": {"status": "pass", "figures": figures}}}
(out / "report.json").write_text(json.dumps(report, indent=1) + "\n")
print(f"gen_power_bad: {note}")
