#!/usr/bin/env python3
"""PSFP spare cell check"""

import argparse
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

SETTING_NAMES = [
    "cell_lef", "spare_group_cells", "spare_cluster_cells", "spare_flop_cell", "spare_diode_cell", "antenna_diode_cell",
    "tie_low_cell", "tie_low_pin", "tie_high_cell", "tie_high_pin", "core_clock_net", "scan_enable_port",
    "scan_in_port", "scan_out_port", "scan_flops", "scan_lockup_cell", "spare_tie_fanout",
]
OPTIONAL_SETTING_NAMES = ["spare_select_cells"]
# The first letter of a group's name tells its kind: the meter cluster, a select buffer or a general group.
GROUP_MIXES = {"m": "spare_cluster_cells", "s": "spare_select_cells", "g": "spare_group_cells"}
SPARE_NAME = re.compile(r"^spare_([a-z]\d+)_(.+)_(\d+)$")
TIE_KINDS = {"tie_low": "low", "tie_high": "high"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_NET = re.compile(r"\+\s+NET\s+(\S+)")
PIN_DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
INVERTING = re.compile(r"^sg13g2_inv_\d+$")

# Top-level DEF statements and sections
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}


def fail(text):
    sys.exit(f"FAIL  {text}")


class Layout:
    """Components, pins and net connections of one DEF."""

    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.skipped = []


def read_def(path, required=("COMPONENTS", "PINS", "NETS"), keep=None):
    """Read a DEF. keep, where given, picks the instances whose net connections are kept."""
    layout = Layout()
    declared = {}
    counted = Counter()
    section = None
    statement = []
    net_connections = None
    in_header = False
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # Top level
            if section is None:
                keyword = text.split()[0]
                if keyword == "END":
                    if text.split()[1:2] == ["DESIGN"]:
                        break
                    fail(f"{path}:{number} has an END outside a section")
                if keyword in DEF_SECTIONS:
                    section = keyword
                    count = re.match(rf"{keyword}\s+(\d+)", text)
                    declared[section] = int(count.group(1)) if count else None
                    if section not in required:
                        layout.skipped.append(section)
                    continue
                if keyword not in DEF_STATEMENTS:
                    fail(f"{path}:{number} has the unknown DEF statement {keyword}")
                if keyword == "UNITS":
                    layout.units = int(text.split()[3])
                continue
            if text.startswith("END ") and text.split()[1] == section:
                if statement:
                    fail(f"{path}:{number} ends {section} inside a statement")
                section = None
                continue
            if section not in required:
                continue

            # Components and pins, one statement up to its semicolon
            if section in ("COMPONENTS", "PINS"):
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                words = whole.split()
                if words[0] != "-" or len(words) < 3:
                    fail(f"{path}:{number} has a {section} statement that does not parse")
                counted[section] += 1
                if section == "COMPONENTS":
                    placed = PLACEMENT.search(whole)
                    location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                    layout.components[words[1]] = (words[2], location)
                else:
                    net = PIN_NET.search(whole)
                    direction = PIN_DIRECTION.search(whole)
                    layout.pins[words[1]] = (net.group(1) if net else None, direction.group(1) if direction else None)
                continue

            # Nets, the connections before the first option
            if text.startswith("- "):
                words = text.split(None, 2)
                counted["NETS"] += 1
                net_connections = []
                layout.nets[words[1]] = net_connections
                rest = words[2] if len(words) > 2 else ""
                in_header = True
            elif in_header:
                rest = text
            else:
                continue
            cut = len(rest)
            for mark in "+;":
                found = rest.find(mark)
                if found >= 0:
                    cut = min(cut, found)
                    in_header = False
            for inst, pin in CONNECTION.findall(rest[:cut]):
                if keep is None or inst == "PIN" or keep(inst):
                    net_connections.append((inst, pin))

    # Sections that were needed and not read whole
    if section is not None:
        fail(f"{path} ends inside {section}")
    if layout.units is None:
        fail(f"{path} has no UNITS")
    for name in required:
        if name not in declared:
            fail(f"{path} has no {name} section")
        if declared[name] != counted[name]:
            fail(f"{path} declares {declared[name]} {name} statements and {counted[name]} were read")
    return layout


def read_settings(path):
    """Source the flow settings in tclsh and return the named variables as lists of words."""
    names = " ".join(SETTING_NAMES + OPTIONAL_SETTING_NAMES)
    script = f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}\n" + """
foreach name {""" + names + """} {
    set value [expr {[info exists $name] ? [string trim [set $name]] : {}}]
    puts "$name [regsub -all {\\s+} $value { }]"
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read the settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.split()
    missing = [name for name in SETTING_NAMES if not settings.get(name)]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    words = {name: settings[name][0] for name in SETTING_NAMES if len(settings[name]) == 1}
    for name in GROUP_MIXES.values():
        pairs = settings.get(name, [])
        if len(pairs) % 2 or not all(count.isdigit() for count in pairs[1::2]):
            fail(f"{name} in {path} is not a list of masters and counts")
        words[name] = {master: int(count) for master, count in zip(pairs[::2], pairs[1::2])}
    words["scan_flops"] = set(settings["scan_flops"])
    words["spare_tie_fanout"] = int(words["spare_tie_fanout"])
    return words


def read_lef(path):
    """Return {master: (width, height, {pin: direction})} with signal pins only."""
    masters = {}
    master = pin = None
    if not Path(path).is_file():
        fail(f"cell LEF {path} does not exist")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master and words[0] == "SIZE":
                masters[master][0:2] = [float(words[1]), float(words[3])]
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master][2][pin] = None
            elif master and pin and words[0] == "DIRECTION":
                masters[master][2][pin] = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del masters[master][2][pin]
                pin = None
            elif master and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    if not masters:
        fail(f"cell LEF {path} holds no MACRO")
    return masters


def read_groups(path):
    """Return {group: (x_um, y_um, cells)} from the placement stage's record."""
    groups = {}
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            groups[words[0]] = (float(words[1]), float(words[2]), int(words[3]))
        except (IndexError, ValueError):
            fail(f"{path}:{number} is not 'group x_um y_um cells'")
    if not groups:
        fail(f"{path} lists no group")
    return groups


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, offenders, text, total=None):
        """Pass when offenders is empty, else print the first few."""
        if not offenders:
            print(f"pass  {text}")
            return True
        shown = "; ".join(offenders[:8]) + ("; ..." if len(offenders) > 8 else "")
        count = f"{len(offenders)} of {total}" if total is not None else f"{len(offenders)}"
        print(f"FAIL  {text}: {count} ({shown})")
        self.failures += 1
        return False


class Netlist:
    """Pin directions and connectivity of a layout."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.inst_pins = defaultdict(dict)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.inst_pins[inst][pin] = net

    def master(self, inst):
        return self.layout.components[inst][0] if inst in self.layout.components else None

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.masters.get(self.master(inst))
        return master[2].get(pin) if master else None

    def drivers(self, net):
        """Output pins and input ports on a net."""
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, (None, None))[1] == "INPUT":
                    found.append((inst, pin))
            elif self.direction(inst, pin) == "OUTPUT":
                found.append((inst, pin))
        return found

    def loads(self, net):
        drivers = self.drivers(net)
        return [connection for connection in self.layout.nets.get(net, []) if connection not in drivers]

    def pass_output(self, inst):
        """The output net of a buffer, inverter or delay cell, with its polarity."""
        master = self.master(inst)
        if not master or not PASS_THROUGH.match(master):
            return None, 0
        for pin, direction in self.masters[master][2].items():
            if direction == "OUTPUT":
                return self.inst_pins[inst].get(pin), 1 if INVERTING.match(master) else 0
        return None, 0

    def tree(self, port):
        """Nets reached from an input port through buffers and inverters, with their polarity."""
        start = self.layout.pins.get(port, (None, None))[0]
        reached = {}
        pending = [(start, 0)] if start else []
        while pending:
            net, parity = pending.pop()
            if net in reached:
                continue
            reached[net] = parity
            for inst, pin in self.layout.nets.get(net, []):
                if inst == "PIN" or self.direction(inst, pin) != "INPUT":
                    continue
                output, inverts = self.pass_output(inst)
                if output:
                    pending.append((output, parity ^ inverts))
        return reached


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of the final layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base")
    parser.add_argument("--groups", required=True, help="spare_groups.txt of the placement stage")
    parser.add_argument("--settings", required=True, help="flow settings")
    # The stacks reach about 20 um from a group's point, and legalization moved the farthest cell of the placed base
    # to 41 um. 60 um leaves room for the later repairs and still tells a group from its neighbours 300 um away.
    parser.add_argument("--radius", type=float, default=60.0, help="largest distance from a group's point, um")
    args = parser.parse_args()
    check = Check()

    # Read the settings, the cell views and the groups
    print(f"== spare check: reading {args.settings}")
    settings = read_settings(args.settings)
    masters = read_lef(settings["cell_lef"])
    groups = read_groups(args.groups)
    print(f"== spare check: {len(groups)} groups planned in {args.groups}")
    print(f"== spare check: reading {args.def_path}")
    layout = read_def(args.def_path)
    print(f"== spare check: {len(layout.components)} components, {len(layout.nets)} nets, "
          f"skipped {' '.join(layout.skipped) or 'no section'}")
    netlist = Netlist(layout, masters)
    scale = float(layout.units)

    # Sort the spares by group
    spares = {}
    bad_names = []
    for inst, (master, location) in layout.components.items():
        if not inst.startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst)
        short = master.removeprefix("sg13g2_")
        if not match or match.group(1) not in groups or master not in masters or match.group(1)[0] not in GROUP_MIXES:
            bad_names.append(f"{inst} ({master}) names no planned group or known master")
            continue
        kind = match.group(2)
        if kind in TIE_KINDS:
            expected = settings["tie_low_cell"] if kind == "tie_low" else settings["tie_high_cell"]
            if master != expected:
                bad_names.append(f"{inst} is a {master}")
                continue
        elif kind != short:
            bad_names.append(f"{inst} is a {master}")
        spares[inst] = (match.group(1), kind, master, location)
    tie_count = sum(1 for group, kind, master, location in spares.values() if kind in TIE_KINDS)
    print(f"== spare check: {len(spares) - tie_count} spare cells and {tie_count} tie cells")
    check.expect(bad_names, "every spare_* instance is named for its group and master")
    check.expect([] if spares else ["none found"], "the layout holds spare cells")

    # Check the distance of each spare from its group's point
    far = []
    worst = 0.0
    for inst, (group, kind, master, location) in spares.items():
        if location is None:
            far.append(f"{inst} is not placed")
            continue
        width, height = masters[master][0:2]
        x = location[0] / scale + width / 2
        y = location[1] / scale + height / 2
        distance = math.hypot(x - groups[group][0], y - groups[group][1])
        worst = max(worst, distance)
        if distance > args.radius:
            far.append(f"{inst} {distance:.1f} um from {group}")
    print(f"spares: farthest cell {worst:.1f} um from its group's point")
    check.expect(far, f"every spare lies within {args.radius:g} um of its group's point", len(spares))

    # Check each group's mix against the settings
    mix = defaultdict(Counter)
    members = Counter()
    for group, kind, master, location in spares.values():
        members[group] += 1
        if kind not in TIE_KINDS:
            # Repair may upsize a spare flop, so a flop counts as the master its name gives.
            role = f"sg13g2_{kind}"
            mix[group][role if master in settings["scan_flops"] and role in settings["scan_flops"] else master] += 1
    wrong_mix = []
    for group, (x, y, cells) in sorted(groups.items()):
        expected = settings[GROUP_MIXES[group[0]]]
        if mix[group] != Counter(expected):
            missing = Counter(expected) - mix[group]
            extra = mix[group] - Counter(expected)
            wrong_mix.append(f"{group}" + (f" lacks {dict(missing)}" if missing else "")
                             + (f" has {dict(extra)} too" if extra else ""))
        elif members[group] != cells:
            wrong_mix.append(f"{group} has {members[group]} cells with ties, the placement recorded {cells}")
    check.expect(wrong_mix, "every group holds the full mix of its kind", len(groups))

    # Find the clock, scan enable and scan nets
    clock_nets = netlist.tree(settings["core_clock_net"])
    enable_nets = netlist.tree(settings["scan_enable_port"])
    print(f"spares: {len(clock_nets)} clock nets from {settings['core_clock_net']}, "
          f"{len(enable_nets)} scan enable nets from {settings['scan_enable_port']}")
    check.expect([] if len(clock_nets) > 0 and len(enable_nets) > 0 else ["port not connected"],
                 "the clock and scan enable ports have nets")
    chain_masters = settings["scan_flops"] | {settings["scan_lockup_cell"]}

    def tie_rail_any(net):
        """Whether a tie cell drives the net."""
        return any(inst != "PIN" and netlist.master(inst).startswith("sg13g2_tie") for inst, pin in netlist.drivers(net))
    diode_masters = {settings["spare_diode_cell"], settings["antenna_diode_cell"]}

    def reset_root(net, depth=0):
        """The net ahead of the buffers that drive this net."""
        drivers = netlist.drivers(net)
        if len(drivers) != 1 or depth > 64 or drivers[0][0] == "PIN":
            return net
        inst = drivers[0][0]
        inputs = [input_net for input_pin, input_net in netlist.inst_pins[inst].items()
                  if netlist.direction(inst, input_pin) == "INPUT"]
        if netlist.master(inst).startswith("sg13g2_buf_") and len(inputs) == 1:
            return reset_root(inputs[0], depth + 1)
        return net

    # Find the core reset as the root that most function flops' resets come from
    roots = Counter()
    for inst, pins in netlist.inst_pins.items():
        if inst in spares or netlist.master(inst) not in settings["scan_flops"] or pins.get("RESET_B") is None:
            continue
        if tie_rail_any(pins["RESET_B"]):
            continue
        roots[reset_root(pins["RESET_B"])] += 1
    core_reset = roots.most_common(1)[0][0] if roots else None
    print(f"spares: core reset {core_reset}, the reset of {roots[core_reset] if core_reset else 0} function flops")
    check.expect([] if core_reset else ["no function flop has a reset"], "the core reset is found")

    def tie_rail(net, group):
        """The rail of a spare tie net of the group, or None."""
        for inst, pin in netlist.drivers(net):
            spare = spares.get(inst)
            if spare and spare[0] == group and spare[1] in TIE_KINDS:
                return TIE_KINDS[spare[1]]
        return None

    def from_chain(net, depth=0):
        """Whether a scan flop, lockup latch or scan input drives the net, through buffers at most."""
        drivers = netlist.drivers(net)
        if len(drivers) != 1 or depth > 8:
            return False
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin.startswith(settings["scan_in_port"])
        if netlist.master(inst) in chain_masters:
            return True
        inputs = [input_net for input_pin, input_net in netlist.inst_pins[inst].items()
                  if netlist.direction(inst, input_pin) == "INPUT"]
        return netlist.pass_output(inst)[0] == net and len(inputs) == 1 and from_chain(inputs[0], depth + 1)

    def to_chain(net, depth=0):
        """The loads of a net that are not the next scan input, a scan output or a diode."""
        wrong = []
        for inst, pin in netlist.loads(net):
            master = netlist.master(inst)
            if inst == "PIN":
                if not pin.startswith(settings["scan_out_port"]):
                    wrong.append(f"port {pin}")
            elif pin == "SCD" and master in settings["scan_flops"]:
                continue
            elif master == settings["scan_lockup_cell"] and pin == "D" or master in diode_masters:
                continue
            elif netlist.pass_output(inst)[0] and depth < 8:
                wrong += to_chain(netlist.pass_output(inst)[0], depth + 1)
            else:
                wrong.append(f"{inst} {pin}")
        return wrong

    # Check every pin of every spare
    wrong_inputs, wrong_outputs, wrong_ties = [], [], []
    tie_nets = {}
    pin_count = 0
    flop = settings["spare_flop_cell"]
    for inst, (group, kind, master, location) in sorted(spares.items()):
        role = f"sg13g2_{kind}"
        connected = netlist.inst_pins.get(inst, {})
        for pin, direction in masters[master][2].items():
            net = connected.get(pin)
            pin_count += 1
            where = f"{inst} {pin}"
            if kind in TIE_KINDS:
                if net is None:
                    wrong_ties.append(f"{where} is open")
                    continue
                if len(netlist.loads(net)) > settings["spare_tie_fanout"]:
                    wrong_ties.append(f"{net} of {inst} has {len(netlist.loads(net))} loads, above "
                                      f"{settings['spare_tie_fanout']}")
                tie_nets[net] = inst
                continue
            if direction == "OUTPUT":
                if role == flop and pin == "Q":
                    if net is None:
                        wrong_outputs.append(f"{where} is open, not in a chain")
                    else:
                        wrong_outputs += [f"{where} drives {load}" for load in to_chain(net)]
                elif net is not None:
                    wrong_outputs.append(f"{where} drives {net}")
                continue
            if role in diode_masters:
                if net is not None:
                    wrong_inputs.append(f"{where} is on {net}")
                continue
            if role == flop and pin == "CLK":
                if clock_nets.get(net) != 0:
                    wrong_inputs.append(f"{where} is on {net}, not on the clock")
                continue
            if role == flop and pin == "SCE":
                if enable_nets.get(net) != 0:
                    wrong_inputs.append(f"{where} is on {net}, not on the scan enable")
                continue
            if role == flop and pin == "SCD":
                if net is None or not from_chain(net):
                    wrong_inputs.append(f"{where} is on {net}, not fed by a scan chain")
                continue
            if role == flop and pin == "RESET_B":
                if net is None or reset_root(net) != core_reset:
                    wrong_inputs.append(f"{where} is on {net}, not on the core reset")
                continue
            rail = "low"
            if net is None:
                wrong_inputs.append(f"{where} is open")
            elif tie_rail(net, group) != rail:
                found = tie_rail(net, group)
                wrong_inputs.append(f"{where} is on {net}" + (f", tied {found}" if found else ", not a spare tie"))
    print(f"spares: {pin_count} pins checked")
    check.expect(wrong_inputs, "every spare input is tied to its rail or on its clock or scan net")
    check.expect(wrong_outputs, "no spare output drives a function net, and each spare flop feeds its chain")
    check.expect(wrong_ties, "every spare tie cell drives a net within the tie fanout")

    # Follow each spare tie net to everything on it
    # A diode passes, because the antenna repair of the router may put one on a tie net and it loads no logic.
    stray_loads, function_inputs = [], []
    for net, tie in sorted(tie_nets.items()):
        group = spares[tie][0]
        for inst, pin in layout.nets[net]:
            if inst == tie:
                continue
            if inst == "PIN":
                stray_loads.append(f"{net} of {tie} reaches port {pin}")
                continue
            master = netlist.master(inst)
            direction = netlist.direction(inst, pin)
            spare = spares.get(inst)
            if master in diode_masters:
                continue
            if direction == "INPUT" and spare and spare[0] == group and spare[1] not in TIE_KINDS:
                continue
            if direction == "INPUT" and not spare:
                function_inputs.append(f"{inst} {pin} takes the spare tie {net}")
            cell = f"{inst} {pin} ({master or 'no component'})"
            output, _ = netlist.pass_output(inst)
            if direction != "INPUT":
                stray_loads.append(f"{net} of {tie} is also driven by {cell}")
            elif master and PASS_THROUGH.match(master) and not (output and netlist.loads(output)):
                stray_loads.append(f"{net} of {tie} reaches {cell}, which drives nothing")
            else:
                stray_loads.append(f"{net} of {tie} reaches {cell}")
    print(f"spares: {len(tie_nets)} spare tie nets followed")
    check.expect(stray_loads, "every spare tie net reaches its own group's spare inputs alone")
    check.expect(function_inputs, "every function cell input is off the spare tie nets")

    if check.failures:
        print(f"spare check failed: {check.failures} checks failed")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
