#!/usr/bin/env python3
"""PSFP spare cell list"""

import argparse
import csv
import sys
from pathlib import Path

from check_spares import SPARE_NAME, TIE_KINDS, fail, read_def, read_lef, read_settings


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final layout as CSV.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--used", help="spares_used.txt of an ECO on the spares, which adds the column 'used'")
    args = parser.parse_args()

    # Read the layout
    print(f"== spare list: reading {args.def_path}")
    settings = read_settings(args.settings)
    masters = read_lef(settings["cell_lef"])
    layout = read_def(args.def_path, required=("COMPONENTS", "NETS"), keep=lambda inst: inst.startswith("spare_"))
    scale = float(layout.units)

    # Map each spare's pins and each spare tie net
    pins = {}
    tie_nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pins.setdefault(inst, {})[pin] = net
            match = SPARE_NAME.match(inst)
            if match and match.group(2) in TIE_KINDS:
                tie_nets[net] = (match.group(1), TIE_KINDS[match.group(2)])

    # Tell a free spare from a used one by its pins
    # A spare is free while each gate input is on a low tie of its group, the flop's data input included, and every
    # output but the flop's is open. The diode is free while its pin is open.
    flop = settings["spare_flop_cell"]
    diode = settings["spare_diode_cell"]
    rows = []
    used_by_pins = set()
    for inst, (master, location) in layout.components.items():
        match = SPARE_NAME.match(inst)
        if not inst.startswith("spare_") or (match and match.group(2) in TIE_KINDS):
            continue
        if not match or master not in masters or location is None:
            fail(f"{inst} ({master}) is not a placed spare of a known group and master")
        group = match.group(1)
        role = f"sg13g2_{match.group(2)}"
        connected = pins.get(inst, {})
        inputs = []
        for pin, direction in masters[master][2].items():
            net = connected.get(pin)
            if direction == "INPUT":
                shown = net.replace("\\", "") if net else "-"
                inputs.append(f"{pin}={shown}")
                if role == diode:
                    free = net is None
                elif role == flop and pin != "D":
                    continue
                else:
                    free = tie_nets.get(net) == (group, "low")
            else:
                free = role == flop or net is None
            if not free:
                used_by_pins.add(inst)
        rows.append([inst, master, group, f"{location[0] / scale:.2f}", f"{location[1] / scale:.2f}", location[2],
                     " ".join(inputs)])
    if not rows:
        fail(f"{args.def_path} holds no spare cell")
    rows.sort(key=lambda row: (row[2], row[0]))
    print(f"== spare list: {len(rows)} spare cells, {len(used_by_pins)} of them connected to the function")

    # Mark the spares that the ECO used
    columns = ["instance", "master", "group", "x_um", "y_um", "orientation", "input_nets"]
    if args.used:
        if not Path(args.used).is_file():
            fail(f"{args.used} does not exist")
        listed = {line.split()[0] for line in Path(args.used).read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
        if listed != used_by_pins:
            differ = sorted(listed ^ used_by_pins)
            fail(f"{args.used} and the layout's connections disagree on {len(differ)} spares: {', '.join(differ[:8])}")
        columns.append("used")
        for row in rows:
            row.append("yes" if row[0] in listed else "no")
        print(f"== spare list: {len(listed)} spares used, as {args.used} lists")

    # Write the list
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# psfp spare cells, written by scripts/spare_list.py from {args.def_path}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)
    print(f"== spare list: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
