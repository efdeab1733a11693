#!/usr/bin/env python3
# Clock tree bounds from the routed clock report

import argparse
import re
import sys

# Lead of each memory over every capture flop, late arrivals on both sides, in ns
# At the slow corner the slowest read leaves 0.10 ns with ideal clocks (6.25 - 5.66 - 0.19 - 0.30), and the 5% derates
# take back about 0.2 ns over a capture branch of some 2 ns, so each capture flop needs 0.20 ns of lead to keep it.
SLOW_LEAD = (0.20, 0.75)
# The read has about 4 ns to spare at the fast corner, so the memory only has to stay ahead of every capture flop by
# the 0.05 ns hold uncertainty.
FAST_LEAD = (0.05, 0.75)
# A longer lead gains the read nothing and comes off the setup of the memory's own inputs, whose registers are clocked
# about with the capture flops. The tightest memory input kept 0.385 ns of setup with its latest capture flop 0.597 ns
# behind the memory, so a bound of 0.75 ns keeps about 0.2 ns of it. The capture flops of one counter memory spread
# over 0.25 ns after routing, so a tighter bound would fail on spread that the tree builder's skew bound allows.

REGISTER_LINE = re.compile(r"^(clk|apb_clk)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", re.M)
MEMORY_LINE = re.compile(r"^(u_\S+\.u_macro)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$",
                         re.M)
MEMORY_NAME = re.compile(r"^(u_\S+\.u_macro)\b", re.M)


def corner_sections(text):
    sections = {}
    for corner in ("slow", "fast"):
        start = text.find(f"== clock arrival at the registers, {corner} corner")
        if start < 0:
            continue
        end = text.find("== clock arrival at the registers,", start + 1)
        sections[corner] = text[start:end if end > 0 else len(text)]
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--slow-lead", type=float, nargs=2, default=SLOW_LEAD, metavar=("MIN", "MAX"))
    parser.add_argument("--fast-lead", type=float, nargs=2, default=FAST_LEAD, metavar=("MIN", "MAX"))
    parser.add_argument("--count", type=int, default=22)
    args = parser.parse_args()
    bounds = {"slow": args.slow_lead, "fast": args.fast_lead}

    # Read both corners of the report
    with open(args.report) as handle:
        sections = corner_sections(handle.read())
    if sorted(sections) != ["fast", "slow"]:
        print(f"FAIL  {args.report}: corners {sorted(sections)} read, expected fast and slow")
        return 2
    if not all("extracted" in section.splitlines()[0] for section in sections.values()):
        print(f"FAIL  {args.report} does not time the extracted wires of the routed tree")
        return 2

    failures = 0
    for corner in ("slow", "fast"):
        section = sections[corner]
        registers = REGISTER_LINE.findall(section)
        memories = MEMORY_LINE.findall(section)
        named = MEMORY_NAME.findall(section)
        if len(registers) != 2 or len(memories) != args.count or len(named) != args.count:
            print(f"FAIL  {corner} corner: {len(registers)} register clocks and {len(memories)} of {len(named)} memories "
                  f"with capture flops read, expected 2 and {args.count}")
            failures += 1
            continue

        # Print insertion delay and skew at the registers
        for clock, count, low, mean, high, skew in registers:
            print(f"info  {corner} {clock}: {count} registers, insertion {low} to {high} ns (mean {mean}), "
                  f"skew {skew} ns")

        # Hold the lead over the earliest and the latest capture flop to the bounds
        low_bound, high_bound = bounds[corner]
        for memory, flops, _, _, lead_min, _, lead_max, first in memories:
            lead_min, lead_max = float(lead_min), float(lead_max)
            good = low_bound <= lead_min and lead_max <= high_bound
            failures += not good
            print(f"{'pass' if good else 'FAIL'}  {corner} {memory}: leads its {flops} capture flops by {lead_min:.3f} "
                  f"to {lead_max:.3f} ns (earliest {first})")

    bound_text = ", ".join(f"{low} to {high} ns at the {corner} corner" for corner, (low, high) in bounds.items())
    print("clock check passed" if not failures else f"clock check failed: {failures} leads or reads out of {bound_text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
