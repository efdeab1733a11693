#!/usr/bin/env python3
"""ECO size check"""

import argparse
import re
import sys
from collections import Counter

from check_spares import SPARE_NAME, TIE_KINDS, read_def

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def is_spare(name):
    return name.startswith("spare_")


def is_tie(name):
    match = SPARE_NAME.match(name)
    return bool(match) and match.group(2) in TIE_KINDS


def spare_pins(layout):
    """Return {spare: {pin: net}} from the kept net connections."""
    pins = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins.setdefault(inst, {})[pin] = net
    return pins


def shown(names):
    return ", ".join(sorted(names)[:8]) + (", ..." if len(names) > 8 else "")


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO added, removed, moved, resized or used.")
    parser.add_argument("--base", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=int, required=True, help="most cells that may change")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any added, removed, moved or resized cell, fill included")
    args = parser.parse_args()

    # Read both layouts, keeping the connections of the spares
    print(f"== ECO size: reading {args.base} and {args.eco}")
    base_layout = read_def(args.base, required=("COMPONENTS", "NETS"), keep=is_spare)
    eco_layout = read_def(args.eco, required=("COMPONENTS", "NETS"), keep=is_spare)
    base, eco = base_layout.components, eco_layout.components
    print(f"== ECO size: {len(base)} and {len(eco)} components")

    # Sort the differences, fill apart
    # Fill cells are taken out and put back around new cells, so they are counted but not held to the limit.
    kinds = {"added": [], "removed": [], "moved": [], "resized": []}
    fill = {kind: 0 for kind in kinds}
    for name in eco.keys() - base.keys():
        if FILL.match(eco[name][0]):
            fill["added"] += 1
        else:
            kinds["added"].append(name)
    for name in base.keys() - eco.keys():
        if FILL.match(base[name][0]):
            fill["removed"] += 1
        else:
            kinds["removed"].append(name)
    for name in base.keys() & eco.keys():
        (base_master, base_place), (eco_master, eco_place) = base[name], eco[name]
        is_fill = FILL.match(base_master) or FILL.match(eco_master)
        for kind, differs in (("resized", base_master != eco_master), ("moved", base_place != eco_place)):
            if not differs:
                continue
            if is_fill:
                fill[kind] += 1
            else:
                kinds[kind].append(name)

    # Find the spares whose connections changed
    # A tie cell only loses loads to the spares that are used, so it is reported but not counted.
    base_pins, eco_pins = spare_pins(base_layout), spare_pins(eco_layout)
    rewired = [name for name in base.keys() & eco.keys()
               if is_spare(name) and base_pins.get(name, {}) != eco_pins.get(name, {})]
    used = [name for name in rewired if not is_tie(name)]
    spare_count = sum(1 for name in base if is_spare(name) and not is_tie(name))
    by_master = Counter(eco[name][0] for name in used)

    # Report and judge
    for kind, names in kinds.items():
        print(f"cells_{kind} {len(names)}" + (f" ({shown(names)})" if names else ""))
    print("fill cells: " + ", ".join(f"{count} {kind}" for kind, count in fill.items()))
    print(f"spares_used {len(used)} of {spare_count}")
    if len(rewired) > len(used):
        print(f"spare tie cells rewired: {len(rewired) - len(used)}")
    for master, count in sorted(by_master.items()):
        print(f"spares used: {master} {count}")
    failed = False
    if args.metal_only:
        altered = sum(len(names) for names in kinds.values()) + sum(fill.values())
        if altered:
            print(f"FAIL  {altered} cells added, removed, moved or resized, fill included, in a metal-only ECO")
            failed = True
        else:
            print("pass  no cell added, removed, moved or resized, fill included")
    changed = len(set().union(*kinds.values(), used))
    if changed > args.limit:
        print(f"FAIL  {changed} cells changed or used, above the limit of {args.limit}")
        failed = True
    else:
        print(f"pass  {changed} cells changed or used, within the limit of {args.limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
