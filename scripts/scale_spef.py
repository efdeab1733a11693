#!/usr/bin/env python3
# Capacitance of a SPEF scaled for one corner

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF, coupling included.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Scale the net totals and every line of the capacitance sections
    nets = 0
    section = ""
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                name, total = line.split()[1:3]
                line = f"*D_NET {name} {float(total) * args.scale:.6g}\n"
                nets += 1
                section = ""
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)
    if not nets:
        print(f"scale spef: no net in {args.spef}", file=sys.stderr)
        return 1
    print(f"scale spef: {nets} nets of {args.spef} at {args.scale} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
