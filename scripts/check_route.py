#!/usr/bin/env python3
# Routed layout gate

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--reserve", action="store_true",
                        help="also judge the slack of revision B's charge paths against their reserve")
    args = parser.parse_args()
    pending = read_pending(args.pending)
    failures = 0

    # Read the router's counts
    with open(args.route_log) as handle:
        route = re.findall(r"^route: (\d+) router violations, (\d+) antenna violations$", handle.read(), re.M)
    if len(route) != 1:
        print(f"FAIL  {args.route_log} has {len(route)} router summary lines, expected 1")
        return 2
    markers, antennas = (int(value) for value in route[0])

    # Read the extracted slack of both corners
    with open(args.final_log) as handle:
        text = handle.read()
    corners = dict((corner, (float(setup), float(hold))) for corner, setup, hold in re.findall(
        r"^final: (\w+) corner, setup (-?[\d.]+) ns, hold (-?[\d.]+) ns$", text, re.M))
    final_antennas = re.findall(r"^final: (\d+) antenna violations$", text, re.M)
    if set(corners) != {"slow", "fast"} or len(final_antennas) != 1:
        print(f"FAIL  {args.final_log} lacks the slack of both corners or the antenna count")
        return 2
    electrical = re.findall(r"^final: (\d+) slew, (\d+) capacitance and (\d+) fanout violations$", text, re.M)
    if len(electrical) != 1:
        print(f"FAIL  {args.final_log} has {len(electrical)} lines of slew, capacitance and fanout counts, expected 1")
        return 2
    reserve = re.findall(r"^final: charge reserve, slack (-?[\d.]+) ns at the slow corner$", text, re.M)
    if args.reserve and len(reserve) != 1:
        print(f"FAIL  {args.final_log} has {len(reserve)} charge reserve lines, expected 1")
        return 2

    # Judge each figure against the open items
    checks = [
        ("router_violations", markers, markers == 0),
        ("antenna_violations", antennas + int(final_antennas[0]), antennas + int(final_antennas[0]) == 0),
    ]
    violations = sum(int(count) for count in electrical[0])
    checks.append(("electrical_violations", violations, violations == 0))
    if args.reserve:
        checks.append(("charge_reserve_slack", float(reserve[0]), float(reserve[0]) >= 0))
    for corner, (setup, hold) in sorted(corners.items()):
        checks.append((f"flow_setup_slack_{corner}", setup, setup >= 0))
        checks.append((f"flow_hold_slack_{corner}", hold, hold >= 0))
    for key, value, good in checks:
        if good:
            print(f"pass  {key} {value}")
        elif key in pending:
            print(f"open  {key} {value} (listed in {args.pending})")
        else:
            print(f"FAIL  {key} {value}")
            failures += 1
    print("route check passed" if not failures else f"route check failed: {failures} figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
