#!/usr/bin/env python3
# Clock tree bounds from the clock report

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--lead-min", type=float, default=0.15)
    parser.add_argument("--lead-max", type=float, default=0.60)
    parser.add_argument("--count", type=int, default=22)
    args = parser.parse_args()

    # Read the slow-corner part of the report
    with open(args.report) as handle:
        text = handle.read()
    slow = text.split("== clock arrival at the registers, fast corner")[0]
    registers = re.findall(r"^(clk|apb_clk)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", slow, re.M)
    leads = re.findall(r"^(u_\S+\.u_macro)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)$", slow, re.M)
    if len(registers) != 2 or len(leads) != args.count:
        print(f"FAIL  {args.report}: {len(registers)} register clocks and {len(leads)} memories read, "
              f"expected 2 and {args.count}")
        return 2

    # Print insertion delay and skew at the registers
    for clock, count, low, mean, high, skew in registers:
        print(f"info  {clock}: {count} registers, insertion {low} to {high} ns (mean {mean}), skew {skew} ns")

    # Hold every memory's clock lead to its bounds
    failures = 0
    for memory, lead in leads:
        good = args.lead_min <= float(lead) <= args.lead_max
        failures += not good
        print(f"{'pass' if good else 'FAIL'}  {memory} clocked {lead} ns ahead of its capture flops")
    print("clock check passed" if not failures else f"clock check failed: {failures} memories out of "
          f"{args.lead_min} to {args.lead_max} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
