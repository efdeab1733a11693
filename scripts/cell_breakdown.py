#!/usr/bin/env python3
# PSFP cell breakdown by origin, stage and unit

import argparse
import collections
import csv
import re
import sys

STAGE_ORDER = ["synth", "floorplan", "scan", "pdn", "place", "stitch", "cts", "groute", "route", "final"]

SYNTH_LOGIC = "synthesis logic"
SYNTH_BUFFERS = "synthesis buffers and inverters"
REGISTERS = "registers (scan swap)"
TIES = "tie cells"
PORT_BUFFERS = "port buffers"
DESIGN_REPAIR = "design repair buffers"
PLACEMENT_BUFFERS = "timing-driven placement buffers"
SETUP_BUFFERS = "setup repair buffers"
SETUP_LOGIC = "setup repair, rebuilt logic"
CLOCK_TREE = "clock tree"
HOLD = "hold buffers"
STATIC_LEAVES = "static-net leaf buffers"
LOCKUP = "lockup latches"
ANTENNA = "antenna diodes"
MACROS = "SRAM macros"
FILL = "fill and tap"
SPARES = "spare cells and their ties"

ORIGIN_ORDER = [SYNTH_LOGIC, SYNTH_BUFFERS, REGISTERS, TIES, PORT_BUFFERS, STATIC_LEAVES, DESIGN_REPAIR,
                PLACEMENT_BUFFERS, SETUP_BUFFERS, SETUP_LOGIC, CLOCK_TREE, HOLD, LOCKUP, ANTENNA]
# Spares are a reserve for later metal-only changes and take no part in the function, so they are counted apart.
EXCLUDED = [SPARES, MACROS, FILL]

# Short column names for the unit table
UNIT_COLUMNS = [
    ("synthesized", {SYNTH_LOGIC, SYNTH_BUFFERS, REGISTERS}),
    ("ties", {TIES}),
    ("ports", {PORT_BUFFERS}),
    ("static", {STATIC_LEAVES}),
    ("design", {DESIGN_REPAIR}),
    ("placement", {PLACEMENT_BUFFERS}),
    ("setup", {SETUP_BUFFERS, SETUP_LOGIC}),
    ("clock", {CLOCK_TREE}),
    ("hold", {HOLD}),
]

BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dly|clkbuf|clkinv)")
REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl)")
TIE_MASTER = re.compile(r"^sg13g2_tie")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap|tap)")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")
MACRO_MASTER = re.compile(r"^RM_")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
NUMBERED = re.compile(r"^([A-Za-z_]+?)(\d+)$")

SCAN_FLOP_MASTER = re.compile(r"^sg13g2_s?dfr")
LOCKUP_MASTER = re.compile(r"^sg13g2_dll")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")

# Modes of a hold cell, from the inputs that its output reaches through logic
SHIFT_ONLY = "shift only"
FUNCTIONAL_ONLY = "functional only"
SHIFT_AND_FUNCTIONAL = "shift and functional"
SCAN_OUTPUT = "scan output port"
MODE_ORDER = [SHIFT_ONLY, FUNCTIONAL_ONLY, SHIFT_AND_FUNCTIONAL, SCAN_OUTPUT]
THROUGH = "through"

SLACK_BINS = [(None, 0.3, "< 0.3"), (0.3, 1.0, "0.3-1"), (1.0, 2.0, "1-2"), (2.0, 4.0, "2-4"), (4.0, None, ">= 4")]
HOLD_TARGETS = [0.0, 0.03, 0.05, 0.08, 0.10]


class DumpError(Exception):
    pass


def read_dumps(paths):
    stages = collections.OrderedDict()
    areas = {}
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                try:
                    stage, name, master = fields[:3] if len(fields) in (3, 4) else []
                    if len(fields) > 3:
                        areas[master] = float(fields[3])
                except ValueError:
                    raise DumpError(f"cannot parse line {number} of {path}: {line.strip()!r}") from None
                stages.setdefault(stage, {})[name] = master
    known = [stage for stage in STAGE_ORDER if stage in stages]
    others = [stage for stage in stages if stage not in STAGE_ORDER]
    return collections.OrderedDict((stage, stages[stage]) for stage in known + others), areas


def family(name):
    match = UNIT_NAME.match(name)
    if match:
        return match.group(1) + ".*"
    return re.sub(r"\d+", "N", name)


def number_of(name, prefix):
    match = NUMBERED.match(name)
    if match and match.group(1) == prefix:
        return int(match.group(2))
    return None


def classify(name, master, synth_master, first_stage, limits):
    """Origin of one cell from its name, its master and the stage that added it."""
    if FILL_MASTER.match(master) or name.startswith("FILLER_") or name.startswith("TAP_"):
        return FILL
    if MACRO_MASTER.match(master):
        return MACROS
    if name.startswith("spare_"):
        return SPARES
    if synth_master is not None:
        if TIE_MASTER.match(synth_master):
            return TIES
        if REGISTER_MASTER.match(synth_master):
            return REGISTERS
        if BUFFER_MASTER.match(synth_master):
            return SYNTH_BUFFERS
        return SYNTH_LOGIC
    placement_limit, setup_start = limits.get(first_stage, (None, None))
    if ANTENNA_MASTER.match(master) or name.startswith("ANTENNA"):
        return ANTENNA
    if TIE_MASTER.match(master):
        return TIES
    if re.match(r"^(input|output)\d+$", name) or re.search(r"_port_buffer\d*$", name):
        return PORT_BUFFERS
    if re.match(r"^static_(reset|scan_enable)_\d+$", name):
        return STATIC_LEAVES
    match = re.match(r"^(fanout|load_slew|split|max_cap|max_length|wire)(\d+)$", name)
    if match:
        if setup_start is not None and int(match.group(2)) > setup_start:
            return SETUP_BUFFERS
        return DESIGN_REPAIR
    if re.match(r"^(clkbuf|clkload|clkinv|delaybuf|cts_)", name) or name.startswith("sram_clock_buffer_"):
        return CLOCK_TREE
    if re.match(r"^hold\d+$", name):
        return HOLD
    if name.startswith("scan_lockup_"):
        return LOCKUP
    number = number_of(name, "rebuffer")
    if number is not None:
        if placement_limit is not None and number < placement_limit:
            return PLACEMENT_BUFFERS
        return SETUP_BUFFERS
    if re.match(r"^(remap|clone|split_gate)\d+$", name):
        return SETUP_LOGIC
    if master.startswith("sg13g2_dly") and first_stage in ("cts", "groute"):
        return HOLD
    return "unrecognised: " + family(name)


def stage_limits(stages):
    """Name numbers that part the repairs of each stage.

    The repairs of a stage share one name counter. The timing-driven global placement buffers before buffer_ports
    runs, so a rebuffer cell numbered below the stage's first port buffer comes from the placement. The setup repair
    runs after repair_design and names some of its buffers as repair_design does, so such a buffer numbered above
    the stage's first setup repair cell comes from the setup repair.
    """
    limits = {}
    previous = set()
    for stage, cells in stages.items():
        added = [name for name in cells if name not in previous]
        ports = [number for name in added for prefix in ("input", "output")
                 for number in [number_of(name, prefix)] if number is not None]
        placement_limit = min(ports) if ports else None
        setup = [number for name in added for prefix in ("rebuffer", "remap")
                 for number in [number_of(name, prefix)]
                 if number is not None and (placement_limit is None or number >= placement_limit)]
        limits[stage] = (placement_limit, min(setup) if setup else None)
        previous = set(cells)
    return limits


def read_nets(path):
    nets = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                name, driver, setup, hold, arrival, loads = fields
                nets.append({
                    "name": name,
                    "driver": driver,
                    "setup": None if setup == "-" else float(setup),
                    "hold": None if hold == "-" else float(hold),
                    "arrival": None if arrival == "-" else float(arrival),
                    "loads": loads.split() if loads else [],
                })
            except ValueError:
                raise DumpError(f"cannot parse line {number} of {path}: {line.strip()!r}") from None
    if not nets:
        raise DumpError(f"no net in {path}")
    return nets


def split_pin(pin):
    if pin.startswith("port:"):
        return None, pin[5:]
    inst, _, term = pin.rpartition("/")
    return inst, term


class Netlist:
    def __init__(self, nets):
        self.output_net = {}
        self.output_nets = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        self.nets = nets
        for net in nets:
            inst, term = split_pin(net["driver"]) if net["driver"] != "-" else (None, None)
            net["driver_inst"] = inst
            if inst is not None:
                self.output_net.setdefault(inst, net)
                self.output_nets[inst].append(net)
            net["load_pins"] = [split_pin(pin) for pin in net["loads"]]
            for load, term in net["load_pins"]:
                if load is not None:
                    self.input_nets[load].append((net, term))

    def loads(self, inst):
        net = self.output_net.get(inst)
        return net["load_pins"] if net else []

    def drivers(self, inst):
        return [net["driver_inst"] for net, term in self.input_nets.get(inst, []) if net["driver_inst"]]


def assign_units(cells, netlist):
    """Unit of every cell: its own name's prefix, else the nearest named cell downstream, else upstream."""
    unit = {}
    for name in cells:
        match = UNIT_NAME.match(name)
        if match:
            unit[name] = match.group(1)
    if netlist is None:
        return {name: unit.get(name, "flow, by net") for name in cells}

    # Walk back from the named cells to the cells that feed them
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        for driver in netlist.drivers(name):
            if driver in cells and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)

    # Walk forward for cells that feed only ports
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        for load, term in netlist.loads(name):
            if load is not None and load in cells and load not in unit:
                unit[load] = unit[name]
                queue.append(load)
    return {name: unit.get(name, "top level") for name in cells}


def endpoint_kind(inst, term, masters, origins):
    if inst is None:
        return "output port"
    master = masters.get(inst, "")
    if MACRO_MASTER.match(master):
        if "DIN" in term:
            return "SRAM data input"
        if "ADDR" in term:
            return "SRAM address"
        if "BM" in term:
            return "SRAM bit mask"
        return "SRAM control"
    if REGISTER_MASTER.match(master):
        if term == "SCD":
            return "flop scan data (SCD)"
        if term == "D":
            return "flop data (D)"
        if term == "SCE":
            return "flop scan enable (SCE)"
        return "flop " + term
    if origins.get(inst) in (SETUP_BUFFERS, PLACEMENT_BUFFERS, DESIGN_REPAIR, SYNTH_BUFFERS):
        return "buffer input"
    return "logic input"


def hold_chains(netlist, origins, masters):
    """Group the hold cells into chains, each from the first hold cell behind a non-hold driver."""
    hold_cells = {name for name, origin in origins.items() if origin == HOLD}
    chains = []
    for name in hold_cells:
        if any(driver in hold_cells for driver in netlist.drivers(name)):
            continue
        members = []
        endpoints = []
        pending = [name]
        while pending:
            cell = pending.pop()
            members.append(cell)
            for load, term in netlist.loads(cell):
                if load in hold_cells:
                    pending.append(load)
                else:
                    endpoints.append((load, term))
        source = netlist.drivers(name)
        chains.append({"head": name, "members": members, "endpoints": endpoints,
                       "source": source[0] if source else None})
    return chains


def chain_kind(chain, masters, origins):
    kinds = {endpoint_kind(inst, term, masters, origins) for inst, term in chain["endpoints"]}
    for preferred in ("SRAM data input", "SRAM address", "SRAM bit mask", "SRAM control", "flop scan data (SCD)",
                      "flop data (D)", "output port"):
        if preferred in kinds:
            return preferred
    return sorted(kinds)[0] if kinds else "no load"


class Unplaced(Exception):
    pass


def input_mode(inst, term, masters, origins):
    """What a hold cell's path meets at one input: a mode, THROUGH for logic to follow, or None for a diode."""
    if inst is None:
        return SCAN_OUTPUT if term.startswith("scan_out") else FUNCTIONAL_ONLY
    master = masters.get(inst)
    if master is None:
        raise Unplaced(f"load {inst}/{term} is not among the cells of the last stage")
    if ANTENNA_MASTER.match(master):
        return None
    if MACRO_MASTER.match(master):
        return FUNCTIONAL_ONLY
    if SCAN_FLOP_MASTER.match(master):
        if term == "SCD":
            return SHIFT_ONLY
        if term in ("D", "RESET_B"):
            return FUNCTIONAL_ONLY
        raise Unplaced(f"load {inst}/{term} is a flop pin of no known mode")
    if LOCKUP_MASTER.match(master) or origins.get(inst) == LOCKUP:
        # A lockup latch stands only in a scan chain, between the flops of two clocks.
        if term == "D":
            return SHIFT_ONLY
        raise Unplaced(f"load {inst}/{term} is a lockup latch pin of no known mode")
    if CLOCK_GATE_MASTER.match(master):
        if term == "GATE":
            return FUNCTIONAL_ONLY
        raise Unplaced(f"load {inst}/{term} is a clock gate pin of no known mode")
    if REGISTER_MASTER.match(master) and not BUFFER_MASTER.match(master):
        raise Unplaced(f"load {inst}/{term} is a register of unknown kind ({master})")
    return THROUGH


def hold_modes(netlist, origins, masters):
    """Mode of every hold cell, and the reasons why any could not be placed in one.

    A hold cell serves the shift only if every input that its output reaches, through buffers and logic, is a scan
    data input (SCD) or a lockup latch. The scan data path exists only while the scan enable is asserted. A cell
    that also reaches a functional input serves both modes.
    """
    reached = {}
    active = set()

    def reach(cell):
        if cell in reached:
            return reached[cell]
        if cell in active:
            raise Unplaced(f"{cell} sits on a loop of logic")
        active.add(cell)
        found = set()
        for net in netlist.output_nets.get(cell, []):
            for inst, term in net["load_pins"]:
                mode = input_mode(inst, term, masters, origins)
                if mode == THROUGH:
                    found |= reach(inst)
                elif mode is not None:
                    found.add(mode)
        active.discard(cell)
        reached[cell] = found
        return found

    modes = {}
    faults = {}
    for cell in sorted(name for name, origin in origins.items() if origin == HOLD):
        try:
            if cell not in netlist.output_nets:
                raise Unplaced("drives no net of the net dump")
            found = reach(cell)
        except Unplaced as fault:
            active.clear()
            faults[cell] = str(fault)
            continue
        if not found:
            faults[cell] = "reaches no register, memory or port"
        elif FUNCTIONAL_ONLY in found:
            modes[cell] = SHIFT_AND_FUNCTIONAL if SHIFT_ONLY in found else FUNCTIONAL_ONLY
        elif found == {SHIFT_ONLY}:
            modes[cell] = SHIFT_ONLY
        else:
            modes[cell] = SCAN_OUTPUT
    return modes, faults


def cell_delay(cell, netlist):
    """Early delay of a cell with its input wire, from the driver arrivals at both ends."""
    net = netlist.output_net.get(cell)
    inputs = netlist.input_nets.get(cell, [])
    if not net or not inputs or net["arrival"] is None or inputs[0][0]["arrival"] is None:
        return None
    return net["arrival"] - inputs[0][0]["arrival"]


def number(value):
    return f"{value:,}"


def signed(value):
    return f"{value:+,}" if value else "0"


def rst_table(header, rows, title=None):
    """A simple reStructuredText table, numbers right-aligned."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, head=False):
        parts = []
        for column, value in enumerate(row):
            numeric = column > 0 and re.match(r"^[-+]?[\d,.]+%?$|^-$", value) and not head
            parts.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    out = []
    if title:
        out += [title, "-" * len(title), ""]
    out += [rule, line(cells[0], True), rule]
    out += [line(row) for row in cells[1:]]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+", help="instance dumps of cell_breakdown.tcl, one or more stages each")
    parser.add_argument("--nets", help="net dump of the last stage, for units, hold chains and slack")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        stages, areas = read_dumps(args.dumps)
        nets = read_nets(args.nets) if args.nets else None
    except (DumpError, OSError) as fault:
        print(f"FAIL  {fault}")
        return 1
    if "synth" not in stages:
        print("FAIL  no synth stage among the dumps")
        return 2
    names = list(stages)
    last = names[-1]
    print(f"cell breakdown: stages {' '.join(names)}")
    synth = stages["synth"]

    # Classify every cell once, by the stage that added it
    limits = stage_limits(stages)
    first_stage = {}
    first_master = {}
    last_master = {}
    last_stage = {}
    for stage, cells in stages.items():
        for name, master in cells.items():
            if name not in first_stage:
                first_stage[name] = stage
                first_master[name] = master
            last_master[name] = master
            last_stage[name] = stage
    origins = {name: classify(name, first_master[name], synth.get(name), first_stage[name], limits)
               for name in first_stage}
    unknown = sorted({origin for origin in origins.values() if origin.startswith("unrecognised")})
    origin_rows = ORIGIN_ORDER + unknown
    print(f"cell breakdown: {len(origins):,} cells seen, {len(unknown)} unrecognised families")

    # Count cells and area by origin at every stage
    counts = {stage: collections.Counter(origins[name] for name in cells) for stage, cells in stages.items()}
    area = {stage: collections.Counter() for stage in stages}
    for stage, cells in stages.items():
        for name, master in cells.items():
            area[stage][origins[name]] += areas.get(master, 0.0)

    def placed(stage):
        return sum(count for origin, count in counts[stage].items() if origin not in EXCLUDED)

    # Assign units through the nets of the last stage
    netlist = Netlist(nets) if nets else None
    last_cells = {name for name, origin in origins.items() if name in stages[last] and origin not in EXCLUDED}
    units = assign_units(last_cells, netlist)

    # Place every hold cell in a mode, and stop on any that cannot be placed
    modes = {}
    if netlist:
        last_origins = {name: origins[name] for name in last_cells}
        modes, faults = hold_modes(netlist, last_origins, stages[last])
        for cell, reason in sorted(faults.items())[:20]:
            print(f"FAIL  hold cell {cell}: {reason}")
        if faults:
            print(f"FAIL  {len(faults):,} of {len(modes) + len(faults):,} hold cells could not be placed in a mode, "
                  "so no report was written")
            return 1
        counted = collections.Counter(modes.values())
        print("cell breakdown: hold cells by mode, " + ", ".join(f"{mode} {counted[mode]:,}" for mode in MODE_ORDER))

    # Write the raw table, one row per cell ever seen
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "origin", "family", "added", "last_stage", "master", "area_um2", "unit",
                         "setup_slack_ns", "hold_slack_ns", "hold_mode"])
        for name in first_stage:
            net = netlist.output_net.get(name) if netlist else None
            writer.writerow([name, origins[name], family(name), first_stage[name], last_stage[name],
                             last_master[name], f"{areas.get(last_master[name], 0.0):.3f}", units.get(name, ""),
                             "" if not net or net["setup"] is None else net["setup"],
                             "" if not net or net["hold"] is None else net["hold"], modes.get(name, "")])
    print(f"cell breakdown: wrote {args.csv}")

    out = ["Cell breakdown of psfp", "======================", ""]
    total_last = placed(last)
    out.append(f"Stages read: {', '.join(names)}. Placed cells exclude the SRAM macros and the fill. "
               f"The {last} layout holds {total_last:,} placed cells, against {placed('synth'):,} in the "
               f"synthesized netlist.")
    out.append("")

    # Tabulate the origins
    rows = []
    for origin in origin_rows + EXCLUDED:
        start = counts["synth"][origin]
        end = counts[last][origin]
        if not start and not end and origin not in ORIGIN_ORDER:
            continue
        share = "-" if origin in EXCLUDED else f"{100.0 * end / total_last:.1f}%"
        rows.append([origin, number(start), number(end), signed(end - start), share,
                     f"{area['synth'][origin]:,.0f}", f"{area[last][origin]:,.0f}"])
    rows.append(["placed cells", number(placed("synth")), number(total_last), signed(total_last - placed("synth")),
                 "100.0%", f"{sum(v for k, v in area['synth'].items() if k not in EXCLUDED):,.0f}",
                 f"{sum(v for k, v in area[last].items() if k not in EXCLUDED):,.0f}"])
    out.append(rst_table(["origin", "synth", last, "change", "share", "area synth (um2)", f"area {last} (um2)"],
                         rows, "Cells by origin"))

    # Tabulate the change at each stage
    header = ["origin"] + names[1:]
    rows = []
    for origin in origin_rows + EXCLUDED:
        changes = [counts[stage][origin] - counts[before][origin] for before, stage in zip(names, names[1:])]
        if any(changes):
            rows.append([origin] + [signed(change) for change in changes])
    added = []
    removed = []
    for before, stage in zip(names, names[1:]):
        previous = stages[before]
        current = stages[stage]
        added.append(sum(1 for name in current if name not in previous and origins[name] not in EXCLUDED))
        removed.append(sum(1 for name in previous if name not in current and origins[name] not in EXCLUDED))
    rows.append(["cells added"] + [signed(value) for value in added])
    rows.append(["cells removed"] + [signed(-value) for value in removed])
    rows.append(["placed cells after"] + [number(placed(stage)) for stage in names[1:]])
    out.append(rst_table(header, rows, "Change of the cell count by stage"))

    # Tabulate the units
    by_unit = collections.defaultdict(collections.Counter)
    for name in last_cells:
        by_unit[units[name]][origins[name]] += 1
    header = ["unit"] + [column for column, members in UNIT_COLUMNS] + ["other", "total"]
    rows = []
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        counter = by_unit[unit]
        values = [sum(counter[origin] for origin in members) for column, members in UNIT_COLUMNS]
        other = sum(counter.values()) - sum(values)
        rows.append([unit] + [number(value) for value in values] + [number(other), number(sum(counter.values()))])
    totals = [sum(sum(by_unit[unit][origin] for origin in members) for unit in by_unit)
              for column, members in UNIT_COLUMNS]
    rows.append(["all"] + [number(value) for value in totals] +
                [number(len(last_cells) - sum(totals)), number(len(last_cells))])
    method = ("A cell takes the unit of its own name. A cell without one (synthesized logic and the cells of the "
              "flow) takes the unit of the nearest named register or SRAM that it feeds, or else of the nearest "
              "that feeds it, through the nets of the last stage.") if netlist else (
              "Without a net dump, cells whose names carry no unit are listed as 'flow, by net'.")
    out.append(rst_table(header, rows, f"Cells by unit ({last})"))
    out.append(method)
    out.append("")

    if netlist:
        out += hold_mode_table(modes, first_stage, netlist)
        out += timing_tables(netlist, last_origins, stages[last], last_cells, units, origin_rows, modes)

    with open(args.rst, "w") as stream:
        stream.write("\n".join(out))
    print(f"cell breakdown: wrote {args.rst}")
    return 0


def hold_mode_table(modes, first_stage, netlist):
    """Hold cells by mode and by the stage that added them, with the worst hold slack at their outputs."""
    added = [stage for stage in STAGE_ORDER if any(first_stage[cell] == stage for cell in modes)]
    added += sorted({first_stage[cell] for cell in modes} - set(added))
    rows = []
    for mode in MODE_ORDER + ["all"]:
        cells = [cell for cell, cell_mode in modes.items() if mode in ("all", cell_mode)]
        slacks = [netlist.output_net[cell]["hold"] for cell in cells
                  if cell in netlist.output_net and netlist.output_net[cell]["hold"] is not None]
        rows.append([mode] + [number(sum(1 for cell in cells if first_stage[cell] == stage)) for stage in added] +
                    [number(len(cells)), f"{min(slacks):.3f}" if slacks else "-"])
    out = [rst_table(["mode"] + [f"added at {stage}" for stage in added] + ["hold cells", "worst hold slack (ns)"],
                     rows, "Hold cells by mode")]
    out.append("A hold cell serves the shift only if every input that it reaches through buffers and logic is a scan "
               "data input (SCD) or a lockup latch, a path that exists only while the scan enable is asserted. One "
               "that reaches a functional input (D, reset, clock gate enable, SRAM pin or functional port) serves "
               "the mission mode, and both modes if it also reaches a scan data input. The scan output ports are "
               "timed in both modes but serve only the test, so they are counted apart. The slack is the worst hold "
               "slack at a hold cell's output over both corners.")
    out.append("")
    return out


def timing_tables(netlist, origins, masters, last_cells, units, origin_rows, modes):
    out = []

    # Group the hold chains by endpoint
    chains = hold_chains(netlist, origins, masters)
    by_kind = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    for chain in chains:
        kind = chain_kind(chain, masters, origins)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += len(chain["members"])
        entry[2][units.get(chain["head"], "")] += len(chain["members"])
    rows = []
    for kind, (chain_count, cell_count, unit_counts) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        top = ", ".join(f"{unit} {count:,}" for unit, count in unit_counts.most_common(3))
        rows.append([kind, number(chain_count), number(cell_count), f"{cell_count / chain_count:.2f}", top])
    rows.append(["all", number(len(chains)), number(sum(len(chain["members"]) for chain in chains)), "-", ""])
    out.append(rst_table(["endpoint", "chains", "hold cells", "per chain", "units with most cells"], rows,
                         "Hold cells by the endpoint they serve"))
    out.append("A chain is a run of hold cells behind one driver. Its endpoint kind is that of the loads it reaches, "
               "SRAM pins first. Slack is taken with the scan enable free, as the repairs time it.")
    out.append("")

    # Count the hold cells that the measured slack does not need
    rows = []
    delays = {}
    for chain in chains:
        for cell in chain["members"]:
            delays[cell] = cell_delay(cell, netlist)
    for target in HOLD_TARGETS:
        removable = collections.Counter()
        for chain in chains:
            slacks = [netlist.output_net[cell]["hold"] for cell in chain["members"]
                      if cell in netlist.output_net and netlist.output_net[cell]["hold"] is not None]
            if not slacks or any(delays[cell] is None for cell in chain["members"]):
                continue
            spare = min(slacks) - target
            for delay, cell in sorted((delays[cell], cell) for cell in chain["members"]):
                if delay > spare:
                    break
                spare -= delay
                removable[modes[cell]] += 1
        rows.append([f"{target:.2f}", number(sum(removable.values()))] +
                    [number(removable[mode]) for mode in MODE_ORDER])
    out.append(rst_table(["hold slack kept (ns)", "removable cells"] + MODE_ORDER, rows,
                         "Hold cells beyond the measured need"))
    out.append("Each chain gives up its cells of least delay while its worst hold slack stays at or above the value "
               "kept. The delay of a cell is the rise of the early arrival from its driver to its output, so it "
               "includes its input wire. This is an estimate, and the cells removed must be timed again.")
    out.append("")

    # Bin the buffers by setup slack at their outputs
    buffer_origins = [origin for origin in origin_rows
                      if origin not in (SYNTH_LOGIC, REGISTERS, SETUP_LOGIC, CLOCK_TREE, LOCKUP, ANTENNA, TIES)]
    rows = []
    for origin in buffer_origins:
        bins = [0] * (len(SLACK_BINS) + 1)
        for name in last_cells:
            if origins[name] != origin or not BUFFER_MASTER.match(masters.get(name, "")):
                continue
            net = netlist.output_net.get(name)
            slack = net["setup"] if net else None
            if slack is None:
                bins[-1] += 1
                continue
            for index, (low, high, label) in enumerate(SLACK_BINS):
                if (low is None or slack >= low) and (high is None or slack < high):
                    bins[index] += 1
                    break
        if sum(bins):
            rows.append([origin] + [number(value) for value in bins] + [number(sum(bins))])
    out.append(rst_table(["origin"] + [f"{label} ns" for low, high, label in SLACK_BINS] + ["untimed", "total"],
                         rows, "Buffers and inverters by setup slack at their output"))

    # Count the runs of buffers in series
    runs = collections.Counter()
    run_cells = collections.Counter()
    for name in last_cells:
        if not BUFFER_MASTER.match(masters.get(name, "")) or origins[name] in (CLOCK_TREE, HOLD):
            continue
        drivers = netlist.drivers(name)
        if drivers and drivers[0] in last_cells and BUFFER_MASTER.match(masters.get(drivers[0], "")) \
                and origins[drivers[0]] not in (CLOCK_TREE, HOLD) and len(netlist.loads(drivers[0])) == 1:
            continue
        length = 1
        cell = name
        while True:
            loads = netlist.loads(cell)
            if len(loads) != 1 or loads[0][0] not in last_cells:
                break
            following = loads[0][0]
            if not BUFFER_MASTER.match(masters.get(following, "")) or origins[following] in (CLOCK_TREE, HOLD):
                break
            length += 1
            cell = following
        if length < 2:
            continue
        net = netlist.output_net.get(cell)
        slack = net["setup"] if net else None
        key = (min(length, 5), "slack >= 1 ns" if slack is not None and slack >= 1.0 else "slack < 1 ns")
        runs[key] += 1
        run_cells[key] += length
    rows = []
    for length in range(2, 6):
        label = f"{length}" if length < 5 else "5 or more"
        rows.append([label] + [f"{runs[(length, side)]:,} ({run_cells[(length, side)]:,})"
                               for side in ("slack < 1 ns", "slack >= 1 ns")])
    out.append(rst_table(["cells in series", "runs (cells), slack < 1 ns", "runs (cells), slack >= 1 ns"], rows,
                         "Runs of buffers and inverters in series"))
    out.append("A run is a string of buffers and inverters, outside the clock tree and the hold chains, where each "
               "drives only the next.")
    out.append("")
    return out


if __name__ == "__main__":
    sys.exit(main())
