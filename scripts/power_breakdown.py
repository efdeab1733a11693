#!/usr/bin/env python3
# PSFP workload power breakdown

import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CSV_COLUMNS = ["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct",
               "enabled_bits", "every_cycle_bits", "candidate_bits", "cell"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

CLOCK = "clock tree"
REGISTERS = "registers"
LOGIC = "combinational logic"
MEMORIES = "memories"
SPARES = "spare cells"
TIES = "tie cells"
ANTENNA = "antenna diodes"
FILL = "fill"
CLASSES = [CLOCK, REGISTERS, LOGIC, MEMORIES, SPARES, TIES, ANTENNA, FILL]

# Groups of the sign-off's own figures
SIGNOFF_GROUPS = [("clock_power_mw", "clock", CLOCK), ("sequential_power_mw", "sequential", REGISTERS),
                  ("combinational_power_mw", "combinational", LOGIC), ("macro_power_mw", "macro", MEMORIES)]

MACRO_CELL = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp_")
TIE_CELL = re.compile(r"^sg13g2_tie")
ANTENNA_CELL = re.compile(r"^sg13g2_antenna")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|sram_clock_buffer)_")

# Cells without a unit in their name, by the step that added them
KINDS = [
    (re.compile(r"^(clkbuf|clkinv|clkload|sram_clock_buffer)_"), "clock tree buffers"),
    (re.compile(r"^_\d+_$"), "synthesized gates, flat names"),
    (re.compile(r"^(rebuffer|split)\d+$"), "timing repair buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$|_port_buffer\d*$"), "port buffers"),
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"), "design repair buffers"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(sram_tie|scan_lockup_tie)_"), "tie cells"),
    (re.compile(r"^scan_lockup_\d+$"), "scan lockup latches"),
    (re.compile(r"^ANTENNA_"), "antenna diodes"),
    (re.compile(r"^(FILLER|TAP)_"), "fill"),
]

BIT_INDEX = re.compile(r"\[\d+\]$")
ENABLED = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")

# A scan flop of this library draws about 40 fJ of internal energy a clock cycle with its data still (6.3 uW at
# clk in run r19), and never much below 30 fJ. So a flop under 20 fJ a cycle of the slowest clock cannot have
# been clocked every cycle, and is taken to sit behind a clock gate that is mostly closed. At 50 MHz that is
# 1.0 uW, which still counts an apb_clk flop clocked every cycle (about 2 uW) as such.
CYCLE_ENERGY_FLOOR_J = 20e-15
# Under 1 nW of internal power a flop saw no clock edge in the workload, only leakage and rounding.
STILL_W = 1e-9

# Per-row sum of internal, switching and leakage against total_w
ROW_TOLERANCE = 1e-5
# Sign-off figures against the instance table
FIGURE_TOLERANCE = 0.005
FIGURE_FLOOR_MW = 0.001


class Problems:
    def __init__(self):
        self.items = []

    def stop(self, run):
        count = len(self.items)
        print(f"power breakdown: FAIL {count} problem{'s' if count != 1 else ''} in {run}, nothing written")
        return 1

    def add(self, text):
        self.items.append(text)
        if len(self.items) <= 20:
            print(f"power breakdown: FAIL {text}")


def read_instances(path, problems):
    instances = {}
    with open(path) as stream:
        head = None
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")

            # Map the head line's columns
            if head is None:
                missing = [column for column in COLUMNS if column not in fields]
                if missing:
                    problems.add(f"{path}:{number}: no column {', '.join(missing)} in the head line")
                    return instances
                head = {column: fields.index(column) for column in COLUMNS}
                width = len(fields)
                continue

            if len(fields) != width:
                problems.add(f"{path}:{number}: cannot parse line, {len(fields)} fields for {width} columns")
                continue
            try:
                values = [float(fields[head[column]]) for column in COLUMNS[2:]]
            except ValueError:
                problems.add(f"{path}:{number}: cannot parse line, a power is not a number")
                continue
            if not all(math.isfinite(value) for value in values):
                problems.add(f"{path}:{number}: cannot parse line, a power is not finite")
                continue
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                problems.add(f"{path}:{number}: total_w {total:.4g} is not the sum of its parts "
                             f"{internal + switching + leakage:.4g}")
                continue
            name = fields[head["instance"]]
            if name in instances:
                problems.add(f"{path}:{number}: {name} appears twice")
                continue
            instances[name] = {"cell": fields[head["cell"]], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if head is None:
        problems.add(f"{path}: no head line")
    return instances


def read_clocks(path, instances, problems):
    sequential = set()
    clock_outputs = set()
    clocks = {}
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
                if fields[2] not in instances:
                    problems.add(f"{path}:{number}: {fields[2]} is not in the instance table")
                (sequential if fields[1] == "sequential" else clock_outputs).add(fields[2])
                continue
            if fields[0] == "CLOCK" and len(fields) == 4:
                try:
                    clocks[fields[1]] = (float(fields[2]), int(fields[3]))
                    continue
                except ValueError:
                    pass
            if fields == ["SCRIPT", "FINISHED"]:
                finished = True
                continue
            problems.add(f"{path}:{number}: cannot parse line '{line.strip()[:60]}'")
    if not clocks:
        problems.add(f"{path}: no CLOCK line")
    if not finished:
        problems.add(f"{path}: ends before SCRIPT FINISHED, so the log is cut short")
    return sequential, clock_outputs, clocks


def read_figures(path, problems):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        problems.add(f"{path}: cannot parse, {error}")
        return {}, "?", "?"
    power = report.get("checks", {}).get("power", {})
    figures = {}
    for name in FIGURES:
        entry = power.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            problems.add(f"{path}: no figure {name} in the power check")
            continue
        figures[name] = float(value)
    return figures, power.get("status", "?"), report.get("name", "?")


def power_class(name, cell, sequential, clock_outputs):
    if name.startswith("spare_"):
        return SPARES
    if MACRO_CELL.match(cell):
        return MEMORIES
    if name in clock_outputs or CLOCK_GATE_CELL.match(cell) or CLOCK_NAME.match(name):
        return CLOCK
    if name in sequential:
        return REGISTERS
    if TIE_CELL.match(cell):
        return TIES
    if ANTENNA_CELL.match(cell):
        return ANTENNA
    if FILL_CELL.match(cell):
        return FILL
    return LOGIC


def signoff_group(name, cell, sequential, clock_outputs):
    """Group of an instance as the sign-off's figures count it: memories, clock outputs, registers, the rest."""
    if MACRO_CELL.match(cell):
        return "macro"
    if name in clock_outputs:
        return "clock"
    if name in sequential:
        return "sequential"
    return "combinational"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    for pattern, kind in KINDS:
        if pattern.search(name):
            return kind
    return "other: " + re.sub(r"\d+", "N", name)


def clock_state(internal, threshold):
    if internal >= threshold:
        return "clocked every cycle"
    if internal >= STILL_W:
        return "gated, mostly closed"
    return "gated, no clock edge"


def mw(watts):
    return watts * 1e3


def parts_mw(counter):
    return {f"{part}_mw": mw(counter[part]) for part in ("internal", "switching", "leakage", "total")}


def fixed(value, sign=""):
    text = f"{value:{sign}.3f}"
    return f"{0.0:{sign}.3f}" if not text.strip("+-0.") else text


def rst_table(header, rows, title=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, head=False):
        parts = []
        for column, value in enumerate(row):
            numeric = column > 0 and not head and re.match(r"^[-+]?[\d,.]+%?$|^-$", value)
            parts.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    out = []
    if title:
        out += [title, "-" * len(title), ""]
    out += [rule, line(cells[0], True), rule] + [line(row) for row in cells[1:]] + [rule, ""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/psfp", help="output folder of a sign-off run")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    run = Path(args.run)
    problems = Problems()

    # Drop the last report, so that a failed run leaves none behind
    for output in (args.rst, args.csv):
        Path(output).unlink(missing_ok=True)

    # Read the three files
    paths = {"instances": run / "power" / "instances.tsv", "clocks": run / "power" / "clocks.log",
             "report": run / "report.json"}
    for path in paths.values():
        if not path.is_file():
            problems.add(f"{path}: missing")
    if problems.items:
        return problems.stop(run)
    instances = read_instances(paths["instances"], problems)
    print(f"power breakdown: read {len(instances):,} instances from {paths['instances']}")
    if not instances:
        return problems.stop(run)
    sequential, clock_outputs, clocks = read_clocks(paths["clocks"], instances, problems)
    print(f"power breakdown: read {len(sequential):,} sequential and {len(clock_outputs):,} clock instances, "
          f"clocks {', '.join(clocks)}")
    figures, power_status, design = read_figures(paths["report"], problems)
    print(f"power breakdown: sign-off power check {power_status}, {figures.get('power_mw', float('nan')):.3f} mW")
    if not clocks or len(figures) < len(FIGURES):
        return problems.stop(run)

    # Classify every instance both ways
    by_class = collections.defaultdict(lambda: collections.Counter())
    cross = collections.defaultdict(float)
    signoff_sums = collections.Counter()
    for name, inst in instances.items():
        inst["class"] = power_class(name, inst["cell"], sequential, clock_outputs)
        group = signoff_group(name, inst["cell"], sequential, clock_outputs)
        counter = by_class[inst["class"]]
        counter["cells"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            counter[part] += inst[part]
        cross[(group, inst["class"])] += inst["total"]
        signoff_sums[group] += inst["total"]
    total = sum(inst["total"] for inst in instances.values())

    # Hold the total and each sign-off group against report.json
    checks = [("power_mw", "total", total)] + [(figure, group, signoff_sums[group])
                                                for figure, group, _ in SIGNOFF_GROUPS]
    for figure, group, summed in checks:
        expected = figures[figure]
        gap = abs(mw(summed) - expected)
        if gap > FIGURE_TOLERANCE * abs(expected) + FIGURE_FLOOR_MW:
            problems.add(f"{figure} is {expected:.3f} mW in report.json, but the instances sum to "
                         f"{mw(summed):.3f} mW ({gap / max(abs(expected), 1e-9) * 100:.2f}% apart, "
                         f"{FIGURE_TOLERANCE * 100:.1f}% allowed)")
    print(f"power breakdown: {mw(total):.3f} mW summed over the instances, {figures['power_mw']:.3f} mW in report.json")

    # Rate the registers against the slowest clock
    slowest = max(period for period, _ in clocks.values())
    threshold = CYCLE_ENERGY_FLOOR_J / slowest
    states = collections.defaultdict(collections.Counter)
    groups = {}
    for name, inst in instances.items():
        if inst["class"] != REGISTERS:
            continue
        state = clock_state(inst["internal"], threshold)
        inst["state"] = state
        states[state]["bits"] += 1
        states[state]["total"] += inst["total"]
        register = BIT_INDEX.sub("", name.split("$", 1)[0])
        entry = groups.setdefault(register, collections.Counter())
        enabled = bool(ENABLED.search(name))
        every = state == "clocked every cycle"
        entry["bits"] += 1
        entry["total"] += inst["total"]
        entry["enabled"] += enabled
        entry["every"] += every
        if enabled and every:
            entry["candidate"] += 1
            entry["candidate_total"] += inst["total"]

    # Sum the units and the memories
    units = collections.defaultdict(collections.Counter)
    macros = collections.defaultdict(collections.Counter)
    for name, inst in instances.items():
        counter = units[unit_of(name)]
        counter["cells"] += 1
        counter[inst["class"]] += inst["total"]
        counter["total"] += inst["total"]
        if inst["class"] == MEMORIES:
            for part in ("internal", "switching", "leakage", "total"):
                macros[inst["cell"]][part] += inst[part]
            macros[inst["cell"]]["cells"] += 1

    if problems.items:
        return problems.stop(run)

    out = [f"Workload power of {design}", "=" * (len(f"Workload power of {design}")), ""]
    out.append(f"These figures are read from the sign-off run in {run}. Its power check ({power_status}) "
               f"gives {figures['power_mw']:.3f} mW on the workload, and its {len(instances):,} instances sum to "
               f"{mw(total):.3f} mW. The clocks are "
               + ", ".join(f"{clock} at {1e-6 / period:.0f} MHz" for clock, (period, _) in clocks.items()) + ".")
    out.append("")

    # Tabulate the classes
    csv_rows = []
    rows = []
    for name in CLASSES:
        counter = by_class[name]
        rows.append([name, f"{counter['cells']:,}", fixed(mw(counter['internal'])), fixed(mw(counter['switching'])),
                     fixed(mw(counter['leakage'])), fixed(mw(counter['total'])),
                     f"{100 * counter['total'] / total:.1f}%"])
        csv_rows.append({"table": "class", "name": name, "cells": counter["cells"], **parts_mw(counter),
                         "share_pct": 100 * counter["total"] / total})
    rows.append(["total", f"{len(instances):,}", fixed(mw(sum(c['internal'] for c in by_class.values()))),
                 fixed(mw(sum(c['switching'] for c in by_class.values()))),
                 fixed(mw(sum(c['leakage'] for c in by_class.values()))), fixed(mw(total)), "100.0%"])
    out += rst_table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
                     "Power by class")
    spare_flops = [name for name in sequential if instances.get(name, {}).get("class") == SPARES]
    out.append("The clock tree holds every instance with a clock on its output, the clock buffers and the clock gates. "
               "Spare cells, tie cells, antenna diodes and fill are counted apart from the logic. "
               f"Of the spare cells, the {len(spare_flops)} spare flops are on the clock tree and draw "
               f"{fixed(mw(sum(instances[name]['total'] for name in spare_flops)))} mW.")
    out.append("")

    # Compare with the sign-off's groups
    rows = []
    notes = []
    for figure, group, own in SIGNOFF_GROUPS:
        own_total = by_class[own]["total"]
        rows.append([group, f"{figures[figure]:.3f}", fixed(mw(signoff_sums[group])), own, fixed(mw(own_total)),
                     fixed(mw(own_total) - figures[figure], "+")])
        csv_rows.append({"table": "signoff", "name": group, "total_mw": figures[figure],
                         "share_pct": 100 * signoff_sums[group] / total})
        extra = [f"{other} ({mw(cross[(group, other)]):.3f} mW)" for other in CLASSES
                 if other != own and mw(cross[(group, other)]) >= 0.0005]
        moved = [f"{mw(cross[(elsewhere, own)]):.3f} mW as {elsewhere}" for _, elsewhere, _ in SIGNOFF_GROUPS
                 if elsewhere != group and mw(cross[(elsewhere, own)]) >= 0.0005]
        if extra:
            notes.append(f"The sign-off's {group} figure also holds the {', '.join(extra)}.")
        if moved:
            notes.append(f"Of the {own}, the sign-off counts {', '.join(moved)}.")
    rows.append(["total", f"{figures['power_mw']:.3f}", fixed(mw(total)), "all", fixed(mw(total)),
                 fixed(mw(total) - figures["power_mw"], "+")])
    out += rst_table(["sign-off group", "report.json mW", "summed mW", "class", "class mW", "difference"], rows,
                     "Classes against the sign-off's figures")
    out.append(f"The summed column adds the instances as the sign-off groups them, and it agrees with report.json "
               f"within {FIGURE_TOLERANCE * 100:.1f}%. " + " ".join(notes))
    out.append("")

    # Tabulate the units
    rows = []
    ordered = sorted(units, key=lambda unit: (not unit.startswith("u_"), -units[unit]["total"]))
    for unit in ordered:
        counter = units[unit]
        other = sum(counter[name] for name in (SPARES, TIES, ANTENNA, FILL))
        rows.append([unit, f"{counter['cells']:,}", fixed(mw(counter[CLOCK])), fixed(mw(counter[REGISTERS])),
                     fixed(mw(counter[LOGIC])), fixed(mw(counter[MEMORIES])), fixed(mw(other)),
                     fixed(mw(counter['total'])), f"{100 * counter['total'] / total:.1f}%"])
        csv_rows.append({"table": "unit", "name": unit, "cells": counter["cells"], "total_mw": mw(counter["total"]),
                         "share_pct": 100 * counter["total"] / total})
    out += rst_table(["unit or kind", "cells", "clock mW", "registers mW", "logic mW", "memories mW", "other mW",
                      "total mW", "share"], rows, "Power by unit")
    out.append("A unit is the first level of the instance name. Cells whose names hold no unit (those that the "
               "layout flow added, and synthesized gates with flat names) are listed by kind below the units.")
    out.append("")

    # Tabulate the clock state of the registers
    bits = sum(counter["bits"] for counter in states.values())
    rows = []
    for state in ("clocked every cycle", "gated, mostly closed", "gated, no clock edge"):
        counter = states[state]
        mean = 1e6 * counter["total"] / counter["bits"] if counter["bits"] else 0.0
        rows.append([state, f"{counter['bits']:,}", f"{100 * counter['bits'] / bits:.1f}%",
                     fixed(mw(counter['total'])), f"{mean:.3f}"])
        csv_rows.append({"table": "register activity", "name": state, "cells": counter["bits"],
                         "total_mw": mw(counter["total"]), "share_pct": 100 * counter["total"] / total})
    out += rst_table(["registers", "bits", "share", "mW", "mean uW per bit"], rows, "Registers by clock activity")
    out.append(f"A register counts as clocked every cycle when its internal power reaches "
               f"{CYCLE_ENERGY_FLOOR_J * 1e15:.0f} fJ per cycle of the slowest clock "
               f"({threshold * 1e6:.2f} uW), about half of what a scan flop draws from its clock alone. "
               f"Below {STILL_W * 1e9:.0f} nW it saw no clock edge in the workload.")
    out.append("")

    # Rank the register groups
    ranked = sorted(groups.items(), key=lambda item: -item[1]["total"])
    rows = []
    for register, entry in ranked[:args.top]:
        enable = "yes" if entry["enabled"] == entry["bits"] else "no" if not entry["enabled"] else "some"
        rows.append([register, f"{entry['bits']}", fixed(mw(entry["total"])),
                     f"{1e6 * entry['total'] / entry['bits']:.2f}", f"{entry['every']}", enable,
                     f"{entry['candidate']}" if entry["candidate"] else "-"])
    for register, entry in ranked:
        csv_rows.append({"table": "register", "name": register, "cells": entry["bits"], "total_mw": mw(entry["total"]),
                         "share_pct": 100 * entry["total"] / total, "enabled_bits": entry["enabled"],
                         "every_cycle_bits": entry["every"], "candidate_bits": entry["candidate"]})
    out += rst_table(["register", "bits", "mW", "uW per bit", "bits every cycle", "enable", "candidate bits"], rows,
                     f"The {args.top} register groups with the most power")
    candidates = [entry for entry in groups.values() if entry["candidate"]]
    out.append(f"A group is a register name without its bit index. The enable column shows whether the synthesized "
               f"names carry an enable ($_DFFE_ and its kin). A bit with an enable that is clocked every cycle is a "
               f"candidate for clock gating. The run holds {sum(e['candidate'] for e in candidates):,} such bits in "
               f"{len(candidates)} groups, which draw {fixed(mw(sum(e['candidate_total'] for e in candidates)))} mW.")
    out.append("")

    # Tabulate the memories
    memory_total = by_class[MEMORIES]["total"]
    rows = []
    for cell in sorted(macros, key=lambda key: -macros[key]["total"]):
        counter = macros[cell]
        rows.append([cell, f"{counter['cells']}", fixed(mw(counter['internal'])), fixed(mw(counter['switching'])),
                     fixed(mw(counter['leakage'])), fixed(mw(counter['total'])),
                     f"{100 * counter['total'] / memory_total:.1f}%" if memory_total else "-"])
    out += rst_table(["macro", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
                     "Memories by macro")
    rows = []
    for name, inst in sorted(instances.items(), key=lambda item: -item[1]["total"]):
        if inst["class"] != MEMORIES:
            continue
        rows.append([name, inst["cell"], fixed(mw(inst['total']))])
        csv_rows.append({"table": "memory", "name": name, "cells": 1, **parts_mw(inst),
                         "share_pct": 100 * inst["total"] / total, "cell": inst["cell"]})
    out += rst_table(["instance", "macro", "mW"], rows, "Memories by instance")

    # Write both files
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(out))
    print(f"power breakdown: wrote {args.rst}")
    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, CSV_COLUMNS)
        writer.writeheader()
        writer.writerows(csv_rows)
    print(f"power breakdown: wrote {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
