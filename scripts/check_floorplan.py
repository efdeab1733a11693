#!/usr/bin/env python3
"""PSFP floorplan check."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SETTING_NAMES = [
    "tech_lef", "cell_lef", "macro_lefs", "core_utilization", "core_aspect", "macro_halo", "macro_gap", "spine_width",
    "macro_rows", "signal_layers", "track_pitch_x", "track_pitch_y", "pin_layer_horizontal", "pin_layer_vertical",
    "pin_edges", "grid_strap_layer", "grid_trunk_layer",
    "max_routing_layer", "core_size",
]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1
        return condition


def read_settings(path):
    """Source the flow settings in tclsh and return the named variables as Python values."""
    script = f"source {{{path}}}\n" + "".join(
        f'puts "{name} [regsub -all {{\\s+}} [set {name}] {{ }}]"\n' for name in SETTING_NAMES)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = tcl_list(value)
    for name in ("core_utilization", "core_aspect", "macro_halo", "macro_gap", "spine_width", "track_pitch_x", "track_pitch_y"):
        settings[name] = float(settings[name])
    for name in ("tech_lef", "cell_lef", "pin_layer_horizontal", "pin_layer_vertical", "grid_strap_layer",
                 "grid_trunk_layer", "max_routing_layer"):
        settings[name] = settings[name] if isinstance(settings[name], str) else " ".join(settings[name])
    rows = flatten(settings["macro_rows"])
    settings["macro_rows"] = [(rows[i], rows[i + 1], rows[i + 2], rows[i + 3]) for i in range(0, len(rows), 4)]
    settings["core_size"] = [float(value) for value in settings["core_size"]]
    return settings


def tcl_list(text):
    """Parse a Tcl list into nested Python lists of strings; a single word stays a string."""
    items, depth, word, stack = [], 0, "", []
    current = items
    for char in text.strip():
        if char == "{":
            if depth == 0 and word:
                current.append(word)
                word = ""
            stack.append(current)
            current.append([])
            current = current[-1]
            depth += 1
        elif char == "}":
            if word:
                current.append(word)
                word = ""
            current = stack.pop()
            depth -= 1
        elif char.isspace():
            if word:
                current.append(word)
                word = ""
        else:
            word += char
    if word:
        current.append(word)
    return items[0] if len(items) == 1 and isinstance(items[0], str) else items


def flatten(value):
    return [value] if isinstance(value, str) else value


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, tracks, components, pins and supply wiring of a DEF, in microns."""
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "special": {}, "signal_layers": set()}
    unit = 1000.0
    section = None
    pin = None
    special = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / unit for word in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]) / unit, float(words[4]) / unit, int(words[7]), float(words[11]) / unit
                design["rows"].append((x, y, x + count * step, y))
            elif words[0] == "TRACKS":
                design["tracks"].setdefault(words[-2], {})[words[1]] = float(words[6]) / unit
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "status": match.group(1) if match else "UNPLACED",
                    "x": float(match.group(2)) / unit if match else None,
                    "y": float(match.group(3)) / unit if match else None,
                    "orient": match.group(4) if match else None,
                    "halo": [float(value) / unit for value in halo.groups()] if halo else None,
                }
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"layers": set(), "use": "SIGNAL"}
                    design["pins"][words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    pin["layers"].add(words[words.index("LAYER") + 1])
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["x"], pin["y"] = float(match.group(2)) / unit, float(match.group(3)) / unit
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special = design["special"].setdefault(words[1], [])
                match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match and special is not None:
                    layer, width = match.group(1), float(match.group(2)) / unit
                    x1, y1 = float(match.group(3)) / unit, float(match.group(4)) / unit
                    x2 = x1 if match.group(5) == "*" else float(match.group(5)) / unit
                    y2 = y1 if match.group(6) == "*" else float(match.group(6)) / unit
                    special.append((layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif special is not None:
                    for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", line):
                        special.append((layer, 0.0, None, None, None, None))
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", line):
                    design["signal_layers"].add(layer)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def find_macros(design, sizes):
    """Planned instance name -> (component name, box, orientation) for every macro."""
    found = {}
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if component["master"].startswith("RM_IHPSG13") and size:
            if component["orient"] in ("N", "S", "FN", "FS"):
                width, height = size
            else:
                height, width = size
            box = None if component["x"] is None else (
                component["x"], component["y"], component["x"] + width, component["y"] + height)
            for part in re.split(r"[./]", name.replace("\\", "")):
                found.setdefault(part, []).append((name, box, component))
    return found


def check_floorplan(check, settings, limits, design, sizes):
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + sizes_row_height(sizes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    print("== utilization and outline")
    area = 0.0
    missing = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
        else:
            area += size[0] * size[1]
    check.expect(not missing, f"every master has a LEF size ({', '.join(sorted(missing)) or 'none missing'})")
    utilization = area / (core_width * core_height)
    check.expect(abs(utilization - settings["core_utilization"]) <= 0.01,
                 f"utilization {utilization:.3f} at synthesis within 0.01 of {settings['core_utilization']}")
    aspect = core_height / core_width
    check.expect(abs(aspect - settings["core_aspect"]) <= 0.01 * settings["core_aspect"] + 0.002,
                 f"core aspect (height over width) {aspect:.4f}, planned {settings['core_aspect']}")
    frozen_width, frozen_height = settings["core_size"]
    check.expect(abs(core_width - frozen_width) < 0.005 and abs(core_height - frozen_height) < 0.005,
                 f"core {core_width:.2f} x {core_height:.2f} um, fixed at RTL freeze as {frozen_width:.2f} x "
                 f"{frozen_height:.2f} um")
    goal = next((goal["max"] for goal in limits.get("goal", []) if goal["figure"] == "die_area_um2"), None)
    check.expect(goal is not None and die_area <= goal, f"die area {die_area:.0f} um2 within {goal} um2")

    print("== macros")
    halo = settings["macro_halo"]
    found = find_macros(design, sizes)
    boxes = {}
    for row, orientation, west, east in settings["macro_rows"]:
        names = flatten(west) + flatten(east)
        for name in names:
            hits = found.get(name, [])
            if len(hits) != 1:
                check.expect(False, f"{row} {name}: {len(hits)} macro instances match")
                continue
            instance, box, component = hits[0]
            if box is None or component["status"] not in ("FIXED", "FIRM"):
                check.expect(False, f"{row} {name}: not placed and fixed ({component['status']})")
                continue
            boxes[name] = box
            problems = []
            if component["orient"] != ORIENTATIONS[orientation]:
                problems.append(f"orientation {component['orient']}, row wants {ORIENTATIONS[orientation]}")
            if component["halo"] is None or min(component["halo"]) < halo - 1e-6:
                problems.append(f"halo {component['halo']} under {halo} um")
            if not inside((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core):
                problems.append("macro or halo outside the core")
            if ((box[1] + box[3]) / 2 > (core[1] + core[3]) / 2) != row.startswith("N"):
                problems.append("on the wrong half of the core")
            check.expect(not problems, f"{row} {name} ({instance}) at {box[0]:.2f} {box[1]:.2f}: "
                         + ("; ".join(problems) if problems else f"{component['orient']}, halo {halo} um, inside the core"))
        placed = [boxes[name] for name in names if name in boxes]
        check.expect(all(a[2] <= b[0] for a, b in zip(placed, placed[1:])), f"{row}: macros run west to east in row order")
        if flatten(west)[-1] in boxes and flatten(east)[0] in boxes:
            gap = boxes[flatten(east)[0]][0] - boxes[flatten(west)[-1]][2] - 2 * halo
            check.expect(gap >= settings["spine_width"] - 1.0, f"{row}: spine of {gap:.1f} um between the halos")
        neighbours = [(a, b) for part in (flatten(west), flatten(east)) for a, b in zip(part, part[1:])
                      if a in boxes and b in boxes]
        narrow = [f"{a}/{b}" for a, b in neighbours
                  if boxes[b][0] - boxes[a][2] - 2 * halo < settings["macro_gap"] - 1.0]
        check.expect(not narrow, f"{row}: gaps of at least {settings['macro_gap']:.0f} um between the halos "
                     f"for north-south routes ({', '.join(narrow) or 'all wide enough'})")
    macro_count = sum(1 for c in design["components"].values() if c["master"].startswith("RM_IHPSG13"))
    check.expect(macro_count == len(boxes), f"{macro_count} macros in the layout, {len(boxes)} in the rows")
    names = sorted(boxes)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps((boxes[a][0] - halo, boxes[a][1] - halo, boxes[a][2] + halo, boxes[a][3] + halo),
                           (boxes[b][0] - halo, boxes[b][1] - halo, boxes[b][2] + halo, boxes[b][3] + halo))]
    check.expect(not clashes, f"no two macros or halos overlap ({', '.join(clashes) or 'none'})")
    row_clashes = [name for name, box in boxes.items() for r in rows
                   if overlaps((box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01),
                               (r[0], r[1], r[2], r[1] + sizes_row_height(sizes)))]
    check.expect(not row_clashes, f"no placement row under a macro or its halo ({', '.join(sorted(set(row_clashes))) or 'none'})")
    return core, boxes


def sizes_row_height(sizes):
    return sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]


def floorplan_marks(settings, core, boxes):
    """The named positions that pin stretches run between, from the placed macros."""
    halo = settings["macro_halo"]
    marks = {"core_left": core[0], "core_right": core[2], "core_bottom": core[1], "core_top": core[3],
             "rows_east_end": max((box[2] + halo for box in boxes.values()), default=core[0])}
    spines = [(boxes[flatten(west)[-1]][2] + halo, boxes[flatten(east)[0]][0] - halo)
              for _, _, west, east in settings["macro_rows"] if flatten(west)[-1] in boxes and flatten(east)[0] in boxes]
    if spines:
        marks["spine_left"] = max(s[0] for s in spines)
        marks["spine_right"] = min(s[1] for s in spines)
    north = [boxes[name][1] for row, _, west, east in settings["macro_rows"] if row.startswith("N")
             for name in flatten(west) + flatten(east) if name in boxes]
    south = [boxes[name][3] for row, _, west, east in settings["macro_rows"] if row.startswith("S")
             for name in flatten(west) + flatten(east) if name in boxes]
    if north and south:
        marks["band_top"] = min(north) - halo
        marks["band_bottom"] = max(south) + halo
    return marks


def check_pins(check, settings, design, core, boxes):
    print("== pins")
    die = design["die"]
    marks = floorplan_marks(settings, core, boxes)
    edges = {
        "top": (lambda x, y: abs(y - die[3]) < 1.0, lambda x, y: x, settings["pin_layer_vertical"]),
        "bottom": (lambda x, y: abs(y - die[1]) < 1.0, lambda x, y: x, settings["pin_layer_vertical"]),
        "left": (lambda x, y: abs(x - die[0]) < 1.0, lambda x, y: y, settings["pin_layer_horizontal"]),
        "right": (lambda x, y: abs(x - die[2]) < 1.0, lambda x, y: y, settings["pin_layer_horizontal"]),
    }
    entries = settings["pin_edges"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for index in range(0, len(entries), 3):
        side, stretch, patterns = entries[index], flatten(entries[index + 1]), flatten(entries[index + 2])
        on_edge, along, layer = edges[side]
        if stretch:
            missing = [mark for mark in stretch if mark not in marks]
            if missing:
                check.expect(False, f"pins {' '.join(patterns)} on {side}: the floorplan has no {', '.join(missing)}")
                continue
            low, high = (marks[mark] for mark in stretch)
            where = f"{side} from {low:.2f} to {high:.2f} um ({' to '.join(stretch)})"
        else:
            low, high = float("-inf"), float("inf")
            where = f"{side}"
        names = [name for name in signal_pins if matches(name, patterns) and name not in claimed]
        claimed.update(names)
        wrong = [name for name in names if "x" not in signal_pins[name]
                 or not on_edge(signal_pins[name]["x"], signal_pins[name]["y"])
                 or not low <= along(signal_pins[name]["x"], signal_pins[name]["y"]) <= high]
        detail = ", ".join(wrong[:5]) if wrong else ("all in place" if names else "none found")
        check.expect(names and not wrong, f"{len(names)} pins {' '.join(patterns)} on {where} ({detail})")
        layers = set().union(*(signal_pins[name]["layers"] for name in names)) if names else set()
        check.expect(layers == {layer}, f"pins {' '.join(patterns)} on {layer} ({', '.join(sorted(layers)) or 'no layer'})")
    stray = sorted(set(signal_pins) - claimed)
    check.expect(not stray, f"every pin has a side ({', '.join(stray[:5]) or 'none left over'})")
    named = {entries[index] for index in range(0, len(entries), 3)}
    for side in sorted(set(edges) - named):
        found = [name for name, pin in signal_pins.items() if "x" in pin and edges[side][0](pin["x"], pin["y"])]
        check.expect(not found, f"no pin on the {side} edge ({', '.join(found[:5]) or 'none'})")


def check_layers(check, settings, limits, design, boxes):
    print("== routing and grid layers")
    signal_layers = flatten(settings["signal_layers"])
    routing = limits.get("routing", {})
    check.expect(signal_layers[-1] == routing.get("top_layer") == settings["max_routing_layer"],
                 f"signals end on {signal_layers[-1]}, the limit is {routing.get('top_layer')}")
    for layer in signal_layers:
        tracks = design["tracks"].get(layer, {})
        check.expect(abs(tracks.get("X", 0) - settings["track_pitch_x"]) < 1e-6 and abs(tracks.get("Y", 0) - settings["track_pitch_y"]) < 1e-6,
                     f"{layer} tracks {tracks.get('X')} x {tracks.get('Y')} um")
    above = sorted(design["signal_layers"] - set(signal_layers))
    check.expect(not above, f"no signal wire above {signal_layers[-1]} ({', '.join(above) or 'none'})")
    grid_layers = {"Metal1", settings["grid_strap_layer"], settings["grid_trunk_layer"]}
    for net in ("VDD", "VSS"):
        wires = [wire for wire in design["special"].get(net, []) if wire[1] > 0]
        layers = {wire[0] for wire in wires}
        check.expect(layers == grid_layers, f"{net} grid on {', '.join(sorted(layers)) or 'nothing'}, planned {', '.join(sorted(grid_layers))}")
        pins = {layer for name, pin in design["pins"].items() if name.startswith(net) and pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
        check.expect(pins == {routing.get("top_supply_layer")}, f"{net} block pins on {', '.join(sorted(pins)) or 'nothing'}")
        bare = [name for name, box in boxes.items()
                if not any(wire[0] == settings["grid_strap_layer"] and overlaps(wire[2:], box) for wire in wires)]
        check.expect(not bare, f"{net} {settings['grid_strap_layer']} straps cross every macro ({', '.join(bare) or 'all crossed'})")
    check.expect(not any(wire[0] == "TopMetal2" for net in design["special"].values() for wire in net), "TopMetal2 unused")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan, with the synthesized cells")
    parser.add_argument("--placed", required=True, help="DEF after placement, with the power grid")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    sizes = lef_sizes([settings["cell_lef"]] + flatten(settings["macro_lefs"]))
    print(f"== reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    core, boxes = check_floorplan(check, settings, limits, floorplan, sizes)
    check_pins(check, settings, floorplan, core, boxes)
    print(f"== reading {args.placed}")
    placed = read_def(args.placed)
    check_layers(check, settings, limits, placed, find_placed_boxes(placed, sizes, boxes))
    if check.failures:
        print(f"floorplan check FAILED: {check.failures} failures")
        return 1
    print("floorplan check passed")
    return 0


def find_placed_boxes(design, sizes, boxes):
    found = find_macros(design, sizes)
    return {name: hits[0][1] for name, hits in found.items() if name in boxes and len(hits) == 1 and hits[0][1]}


if __name__ == "__main__":
    sys.exit(main())
