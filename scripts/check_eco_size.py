#!/usr/bin/env python3
"""ECO size check"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_components(path):
    """Return {name: (master, placement)} from the COMPONENTS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL  {path} has no COMPONENTS section")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    components = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        components[name.replace("\\", "")] = (master, placed.groups()[1:] if placed else None)
    if len(components) != declared:
        sys.exit(f"FAIL  {path} declares {declared} components and {len(components)} were read")
    return components


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO added, removed, moved or resized.")
    parser.add_argument("--base", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=int, required=True, help="most cells that may change")
    args = parser.parse_args()

    # Read both layouts
    print(f"== ECO size: reading {args.base} and {args.eco}")
    base = read_components(args.base)
    eco = read_components(args.eco)

    # Sort the differences, fill apart
    # Fill cells are taken out and put back around new cells, so they are counted but not held to the limit.
    kinds = {"added": [], "removed": [], "moved": [], "resized": []}
    fill = {kind: 0 for kind in kinds}
    for name in eco.keys() - base.keys():
        kind = "added"
        if FILL.match(eco[name][0]):
            fill[kind] += 1
        else:
            kinds[kind].append(name)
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

    # Report and judge
    for kind, names in kinds.items():
        shown = ", ".join(sorted(names)[:8]) + (", ..." if len(names) > 8 else "")
        print(f"cells_{kind} {len(names)}" + (f" ({shown})" if names else ""))
    print("fill cells: " + ", ".join(f"{count} {kind}" for kind, count in fill.items()))
    changed = len(set().union(*kinds.values()))
    if changed > args.limit:
        print(f"FAIL  {changed} cells changed, above the limit of {args.limit}")
        return 1
    print(f"pass  {changed} cells changed, within the limit of {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
