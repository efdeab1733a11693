#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TEMPLATE = REPO / "tests" / "scan_shift_tb.sv.in"
TESTBENCH_TOP = "scan_shift_tb"

# Pins of the kit's scan flops and lockup latches
SCAN_DATA_PIN = "SCD"
FLOP_CLOCK_PIN = "CLK"
FLOP_OUTPUT_PIN = "Q"
LATCH_OPEN_LOW_PIN = "GATE_N"
LATCH_OPEN_HIGH_PIN = "GATE"

# Cells that a clock may pass on its way from the port: name prefix, clock input, inverting
CLOCK_PATH_CELLS = (
    ("sg13g2_buf_", "A", False),
    ("sg13g2_dlygate", "A", False),
    ("sg13g2_inv_", "A", True),
    ("sg13g2_slgcp_", "CLK", False),
    ("sg13g2_lgcp_", "CLK", False),
)

# Inputs held high in shift mode. Every other input that is not a clock or a chain input is held low.
HELD_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "apb_rst_n": 1}

# Maximal-length sequence of x^16 + x^15 + x^13 + x^4 + 1
LFSR_BITS = 16
LFSR_TAPS = (16, 15, 13, 4)
LFSR_PERIOD = 2 ** LFSR_BITS - 1

# A delay is only reported as found when at least this many known outputs agree with it.
# Any shift of the sequence differs from itself within LFSR_BITS consecutive bits.
MIN_FIT = 2 * LFSR_BITS


class CheckError(Exception):
    pass


def plural(count, noun, many=None):
    return f"{count} {noun}" if count == 1 else f"{count} {many or noun + 's'}"


def say(text):
    print(f"scan shift: {text}", flush=True)


# Chain description

class Chain:
    def __init__(self, number, input_port, output_port, length, line):
        self.number = number
        self.input_port = input_port
        self.output_port = output_port
        self.length = length
        self.line = line
        self.flops = []
        self.lockups = []


def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            where = f"{path}:{number}"
            if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[4].isdigit():
                current = Chain(int(fields[1]), fields[2], fields[3], int(fields[4]), where)
                chains.append(current)
            elif current is None:
                raise CheckError(f"{where}: a cell line before the first chain line: {line}")
            elif fields[0] == "lockup" and len(fields) == 3:
                current.lockups.append((len(current.flops), fields[1], fields[2]))
            elif len(fields) == 3 and fields[0].isdigit():
                if int(fields[0]) != len(current.flops):
                    raise CheckError(f"{where}: position {fields[0]} where {len(current.flops)} is due")
                current.flops.append((fields[1], fields[2]))
            else:
                raise CheckError(f"{where}: unparsed line: {line}")

    if not chains:
        raise CheckError(f"{path} describes no chain")
    numbers = [chain.number for chain in chains]
    if sorted(numbers) != list(range(len(chains))):
        raise CheckError(f"{path}: chain numbers {numbers} are not 0 to {len(chains) - 1}")
    for chain in chains:
        if len(chain.flops) != chain.length:
            raise CheckError(f"{chain.line}: chain {chain.number} declares {chain.length} flops and lists "
                             f"{len(chain.flops)}")
        for position, _, _ in chain.lockups:
            if position == 0 or position == chain.length:
                raise CheckError(f"{chain.line}: chain {chain.number} has a lockup latch at one of its ends")
    names = [name for chain in chains for _, name in chain.flops]
    if len(set(names)) != len(names):
        raise CheckError(f"{path} lists a flop more than once")
    return sorted(chains, key=lambda chain: chain.number)


# Cell models

def read_models(paths):
    pins = {}
    module = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"\b(input|output|inout)\b([^;]*);")
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in module.finditer(text):
            directions = {}
            for kind, names in declaration.findall(match.group(2)):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                names = re.sub(r"\b(wire|reg|logic|signed)\b", " ", names)
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        directions[name] = kind
            pins[match.group(1)] = directions
    return pins


def default_models(masters):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the cell models can't be found")
    cells = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
             srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [srams / f"{master}.v" for master in sorted(masters) if master.startswith("RM_IHPSG13_")]
    return files


# Netlist

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:=\#])
)""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = []
        self.inputs = set()
        self.instances = {}
        self.aliases = {}
        self.drivers = {}


def tokens(path):
    text = Path(path).read_text(errors="replace")
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "comment":
            yield kind, match.group(kind)


def statements(path):
    statement = []
    for kind, value in tokens(path):
        if kind == "name" and value == "endmodule":
            if statement:
                raise CheckError(f"{path}: unterminated statement before endmodule: {' '.join(statement[:8])}")
            yield ["endmodule"]
        elif value == ";" and kind == "symbol":
            yield statement
            statement = []
        else:
            statement.append(value)
    if statement:
        raise CheckError(f"{path}: text after the last statement: {' '.join(statement[:8])}")


def net_key(words):
    text = "".join(words)
    if text.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text[1:]):
        return text[1:]
    return text


def instance_key(word):
    return word[1:] if word.startswith("\\") else word


def read_netlist(path):
    netlist = Netlist()
    modules = 0
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path} holds more than one module, and the check needs a flat netlist")
            netlist.top = statement[1]
        elif head in ("input", "output", "inout"):
            words = statement[1:]
            width = None
            if words[0] == "[":
                close = words.index("]")
                width = (int(words[1]), int(words[3]))
                words = words[close + 1:]
            for name in (word for word in words if word != ","):
                netlist.ports.append((head, name, width))
                if head == "input" and width:
                    netlist.inputs.update(f"{name}[{bit}]" for bit in range(min(width), max(width) + 1))
                elif head == "input":
                    netlist.inputs.add(name)
        elif head in ("wire", "endmodule"):
            continue
        elif head == "assign":
            equals = statement.index("=")
            netlist.aliases[net_key(statement[1:equals])] = net_key(statement[equals + 1:])
        else:
            read_instance(netlist, statement, path)
    if netlist.top is None:
        raise CheckError(f"{path} holds no module")
    return netlist


def find_drivers(netlist, models):
    for name, (master, pins) in netlist.instances.items():
        directions = models.get(master)
        if directions is None:
            raise CheckError(f"no simulation model for cell {master} ({name})")
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                netlist.drivers[net] = (name, pin)


def read_instance(netlist, statement, path):
    master = statement[0]
    rest = statement[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, word in enumerate(rest[1:], 1):
            depth += {"(": 1, ")": -1}.get(word, 0)
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
        raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:12])}")
    name = instance_key(rest[0])
    pins = {}
    body = rest[2:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CheckError(f"{path}: {name} connects by position, which the check can't follow")
        pin = body[index + 1]
        depth = 0
        start = index + 3
        index = start
        while True:
            word = body[index]
            if word == "(":
                depth += 1
            elif word == ")":
                if depth == 0:
                    break
                depth -= 1
            index += 1
        pins[pin] = net_key(body[start:index])
        index += 1
    netlist.instances[name] = (master, pins)


def trace_clock(netlist, net, memo):
    path = []
    inverted = False
    while True:
        if net in memo:
            port, found = memo[net]
            result = (port, found != inverted) if port else (None, found)
            break
        if net in (step for step, _ in path):
            result = (None, f"a loop through {net}")
            break
        path.append((net, inverted))
        if net in netlist.inputs:
            result = (net, inverted)
            break
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in netlist.drivers:
            result = (None, f"undriven net {net}")
            break
        name, _ = netlist.drivers[net]
        master, pins = netlist.instances[name]
        rule = next((rule for rule in CLOCK_PATH_CELLS if master.startswith(rule[0])), None)
        if rule is None:
            result = (None, f"{master} {name}")
            break
        net = pins.get(rule[1])
        inverted ^= rule[2]

    # Remember the port and the polarity seen from every net on the way
    port, found = result
    for step, polarity in path:
        memo[step] = (port, found != polarity) if port else (None, found)
    return result


def describe(trace):
    port, detail = trace
    if port is None:
        return detail
    return f"inverted {port}" if detail else port


def port_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Checks on the netlist before simulation

def check_netlist(netlist, chains):
    ports = {name: (direction, width) for direction, name, width in netlist.ports}
    memo = {}
    problems = []

    # Check the chain ends
    for chain in chains:
        for port, direction in ((chain.input_port, "input"), (chain.output_port, "output")):
            base, bit = port_bit(port)
            if base not in ports or ports[base][0] != direction:
                problems.append(f"chain {chain.number}: {port} is not an {direction} of {netlist.top}")
            elif (bit is None) != (ports[base][1] is None):
                problems.append(f"chain {chain.number}: {port} does not match the port's width")

    # Check each listed flop and its clock
    chained = set()
    for chain in chains:
        for position, (clock, name) in enumerate(chain.flops):
            chained.add(name)
            if name not in netlist.instances:
                problems.append(f"chain {chain.number}: flop {name} is not in the netlist")
                continue
            master, pins = netlist.instances[name]
            if SCAN_DATA_PIN not in pins or FLOP_CLOCK_PIN not in pins:
                problems.append(f"chain {chain.number}: {name} ({master}) is not a scan flop")
                continue
            trace = trace_clock(netlist, pins[FLOP_CLOCK_PIN], memo)
            if trace != (clock, False):
                problems.append(f"chain {chain.number}: {name} at position {position} is clocked from "
                                f"{describe(trace)}, not {clock}")

    # Find scan flops that no chain lists
    unchained = [name for name, (_, pins) in netlist.instances.items()
                 if SCAN_DATA_PIN in pins and name not in chained]
    if unchained:
        problems.append(f"{plural(len(unchained), 'scan flop')} on no chain, such as {unchained[0]}")

    # Check that each lockup latch opens while its launching clock is low
    # Such a latch passes the bit on before the next rising edge, so it adds no cycle.
    for chain in chains:
        for position, clock, name in chain.lockups:
            if name not in netlist.instances:
                problems.append(f"chain {chain.number}: lockup latch {name} is not in the netlist")
                continue
            master, pins = netlist.instances[name]
            if LATCH_OPEN_LOW_PIN not in pins:
                kind = "opens while its clock is high" if LATCH_OPEN_HIGH_PIN in pins else "is not a latch"
                problems.append(f"chain {chain.number}: lockup {name} ({master}) {kind}, which adds a cycle "
                                f"or races in a zero-delay simulation")
                continue
            launch_clock, launch_name = chain.flops[position - 1]
            launch_pins = netlist.instances.get(launch_name, (None, {}))[1]
            gate = trace_clock(netlist, pins[LATCH_OPEN_LOW_PIN], memo)
            launch = trace_clock(netlist, launch_pins.get(FLOP_CLOCK_PIN), memo)
            if gate != (clock, False) or launch != gate or launch_clock != clock:
                problems.append(f"chain {chain.number}: lockup {name} is gated from {describe(gate)} and its "
                                f"launching flop {launch_name} is clocked from {describe(launch)}, where the "
                                f"description gives {clock}")
                continue
            say(f"chain {chain.number}: lockup {name} ({master}) after position {position - 1} is open while "
                f"{clock} is low, so it adds no cycle")
    return problems


# Pattern

def sequence(length):
    state = 1
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in LFSR_TAPS:
            feedback ^= (state >> (tap - 1)) & 1
        state = ((state << 1) | feedback) & ((1 << LFSR_BITS) - 1)
    return bits


# Give each chain its own stretch of the sequence, so that no delay makes one chain's pattern look like another's
def chain_patterns(count, cycles):
    if count * cycles > LFSR_PERIOD:
        raise CheckError(f"{count} chains of {cycles} cycles need more than the {LFSR_PERIOD} bits of the sequence")
    bits = sequence(count * cycles)
    return [bits[chain * cycles:(chain + 1) * cycles] for chain in range(count)]


# Testbench

def hierarchical(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_testbench(path, netlist, chains, cycles, period, pattern_file):
    clocks = {clock for chain in chains for clock, _ in chain.flops}
    chain_inputs = {}
    for chain in chains:
        chain_inputs.setdefault(port_bit(chain.input_port)[0], {})[port_bit(chain.input_port)[1]] = chain.number

    ports = []
    connections = []
    chain_ports = []
    for direction, name, width in netlist.ports:
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction != "input":
            ports.append(f"  wire {range_text}{name};")
        elif name in clocks:
            ports.append(f"  wire {range_text}{name} = shift_clock;")
        elif name in chain_inputs:
            ports.append(f"  wire {range_text}{name};")
            bits = range(min(width), max(width) + 1) if width else [None]
            for bit in bits:
                target = f"{name}[{bit}]" if bit is not None else name
                source = f"chain_in[{chain_inputs[name][bit]}]" if bit in chain_inputs[name] else "1'b0"
                chain_ports.append(f"  assign {target} = {source};")
        else:
            value = "'1" if HELD_INPUTS.get(name) == 1 else "'0"
            ports.append(f"  wire {range_text}{name} = {value};")
        connections.append(f"    .{name}({name})")
    for chain in chains:
        chain_ports.append(f"  assign chain_out[{chain.number}] = {chain.output_port};")

    state_wires = []
    state_report = []
    for chain in chains:
        state_wires.append(f"  wire [{chain.length - 1}:0] chain_state_{chain.number};")
        for position, (_, name) in enumerate(chain.flops):
            state_wires.append(f"  assign chain_state_{chain.number}[{position}] = "
                               f"dut.{hierarchical(name)}.{FLOP_OUTPUT_PIN};")
        state_report.append(f"    $display(\"scan_shift state {chain.number} %b\", chain_state_{chain.number});")

    text = TEMPLATE.read_text()
    fields = {
        "PERIOD": f"{period:.3f}",
        "CYCLES": str(cycles),
        "CHAINS": str(len(chains)),
        "TOP": netlist.top,
        "PATTERN_FILE": str(pattern_file),
        "PORTS": "\n".join(ports),
        "CHAIN_PORTS": "\n".join(chain_ports),
        "STATE_WIRES": "\n".join(state_wires),
        "CONNECTIONS": ",\n".join(connections),
        "STATE_REPORT": "\n".join(state_report),
    }
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z_]+@", text)
    if left:
        raise CheckError(f"{TEMPLATE} has fields that the script does not fill: {' '.join(sorted(set(left)))}")
    path.write_text(f"// Generated by scripts/scan_shift.py from {TEMPLATE.name}\n{text}")


# Simulation

def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def simulate(command, file_list, work, log_path, timeout):
    if "{files}" not in command or "{top}" not in command:
        raise CheckError("the simulator command must contain {files} and {top}")
    command = command.replace("{files}", str(file_list)).replace("{top}", TESTBENCH_TOP)
    say(f"running: {command}")
    outputs = {}
    states = {}
    done = False
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)
        # Kill the whole session, because the shell may have started the simulator as a child
        watchdog = threading.Timer(timeout, stop, (process,))
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                fields = line.split()
                if not fields or fields[0] != "scan_shift":
                    continue
                if fields[1] == "out" and len(fields) == 4 and fields[2].isdigit():
                    outputs[int(fields[2])] = fields[3].lower()
                elif fields[1] == "state" and len(fields) == 4 and fields[2].isdigit():
                    states[int(fields[2])] = fields[3].lower()
                elif fields[1] == "progress":
                    say(f"{' '.join(fields[2:])} ({time.monotonic() - started:.0f} s)")
                elif fields[1] == "done":
                    done = True
                else:
                    stop(process)
                    raise CheckError(f"unparsed line from the testbench: {line.strip()}")
        finally:
            process.stdout.close()
            returncode = process.wait()
            watchdog.cancel()
    elapsed = time.monotonic() - started
    if elapsed >= timeout:
        raise CheckError(f"the simulation was stopped after {timeout} s, see {log_path}")
    if returncode != 0:
        raise CheckError(f"the simulator exited with {returncode} after {elapsed:.0f} s, see {log_path}")
    if not done:
        raise CheckError(f"the testbench did not reach its end, see {log_path}")
    say(f"simulation finished in {elapsed:.0f} s")
    return outputs, states


# Results

def best_fit(stream, patterns, cycles):
    for chain, pattern in enumerate(patterns):
        for delay in range(cycles - MIN_FIT + 1):
            known = 0
            for cycle in range(delay, cycles):
                value = stream[cycle]
                if value not in "01":
                    continue
                if int(value) != pattern[cycle - delay]:
                    break
                known += 1
            else:
                if known >= MIN_FIT:
                    return chain, delay
    return None


def judge(chains, patterns, outputs, states, cycles):
    count = len(chains)
    for cycle in range(cycles):
        if cycle not in outputs or len(outputs[cycle]) != count:
            raise CheckError(f"the testbench gave no full output for cycle {cycle}")
    failed = 0
    for chain in chains:
        number = chain.number
        pattern = patterns[number]
        # Take the chain's bit from each output vector, which prints the last chain first
        stream = [outputs[cycle][count - 1 - number] for cycle in range(cycles)]
        delay = chain.length
        compared = cycles - delay
        wrong = [cycle for cycle in range(delay, cycles) if stream[cycle] != str(pattern[cycle - delay])]
        unknown = [cycle for cycle in range(delay, cycles) if stream[cycle] not in "01"]

        # Compare each flop with the bit that entered as many edges before the last as its position
        state = states.get(number)
        if state is None or len(state) != chain.length:
            raise CheckError(f"the testbench gave no full state for chain {number}")
        state = state[::-1]
        misplaced = [position for position in range(chain.length)
                     if state[position] != str(pattern[cycles - 1 - position])]
        unknown_flops = sum(1 for value in state if value not in "01")

        notes = []
        if wrong:
            notes.append(f"{chain.output_port} differs from {chain.input_port} {delay} cycles earlier in "
                         f"{len(wrong)} of {compared} cycles, first at cycle {wrong[0]}")
            if unknown:
                notes.append(f"{plural(len(unknown), 'output')} unknown after the flush")
            fit = best_fit(stream, patterns, cycles)
            if fit:
                notes.append(f"the output follows {chains[fit[0]].input_port} {fit[1]} cycles later")
            else:
                notes.append("the output follows no chain input at any delay")
        if misplaced:
            position = misplaced[0]
            notes.append(f"{plural(len(misplaced), 'flop')} out of step ({unknown_flops} unknown), first at "
                         f"position {position} ({chain.flops[position][1]})")
        if notes:
            failed += 1
            print(f"chain {number} FAIL: " + "; ".join(notes), flush=True)
        else:
            print(f"chain {number} PASS: {chain.length} flops, {chain.output_port} follows {chain.input_port} "
                  f"{delay} cycles later over {compared} cycles, every flop holds its bit", flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="build folder for the testbench and log")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM_RUN"),
                        help="command with {files} and {top}; default $SCAN_SIM_RUN")
    parser.add_argument("--models", nargs="+", type=Path, help="cell and macro models; default the kit's")
    parser.add_argument("--period", type=float, default=40.0, help="shift period in ns")
    parser.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        # Read the chain description and the netlist
        if not args.simulator:
            raise CheckError("no simulator command: set SCAN_SIM_RUN or give --simulator")
        for path in (args.netlist, args.chains, TEMPLATE):
            if not path.is_file():
                raise CheckError(f"{path} does not exist")

        say(f"reading {args.chains}")
        chains = read_chains(args.chains)
        longest = max(chain.length + len(chain.lockups) for chain in chains)
        lockups = sum(len(chain.lockups) for chain in chains)
        flops = sum(chain.length for chain in chains)
        say(f"{len(chains)} chains, {flops} flops, {plural(lockups, 'lockup latch', 'lockup latches')}, "
            f"longest {longest} cells")
        if args.extra < MIN_FIT:
            raise CheckError(f"--extra must be {MIN_FIT} cycles or more to tell one delay from another")

        say(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        models = args.models or default_models({master for master, _ in netlist.instances.values()})
        for path in models:
            if not Path(path).is_file():
                raise CheckError(f"model {path} does not exist")
        find_drivers(netlist, read_models(models))
        say(f"{netlist.top}: {len(netlist.instances)} cells, {len(netlist.ports)} ports")

        problems = check_netlist(netlist, chains)
        for problem in problems:
            print(f"netlist FAIL: {problem}", flush=True)
        if problems:
            print(f"FAIL: {len(problems)} problems in the netlist or chain description, not simulated", flush=True)
            return 1

        # Write the pattern, testbench and file list
        cycles = longest + args.extra
        args.out.mkdir(parents=True, exist_ok=True)
        patterns = chain_patterns(len(chains), cycles)
        pattern_file = args.out.resolve() / "scan_shift_pattern.mem"
        with open(pattern_file, "w") as handle:
            handle.write("// Generated by scripts/scan_shift.py\n")
            for cycle in range(cycles):
                handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
        testbench = args.out.resolve() / "scan_shift_tb.sv"
        write_testbench(testbench, netlist, chains, cycles, args.period, pattern_file)
        file_list = args.out.resolve() / "scan_shift.f"
        files = [Path(path).resolve() for path in models] + [testbench, args.netlist.resolve()]
        file_list.write_text("".join(f"{path}\n" for path in files))
        say(f"shifting {cycles} cycles at {args.period:g} ns into {len(chains)} chains")

        # Simulate and judge each chain
        outputs, states = simulate(args.simulator, file_list, args.out.resolve(), args.out / "scan_shift.log",
                                   args.timeout)
        failed = judge(chains, patterns, outputs, states, cycles)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"scan shift: error: {error}", flush=True)
        print("FAIL: the scan shift check could not run", flush=True)
        return 2

    elapsed = time.monotonic() - started
    if failed:
        print(f"FAIL: {failed} of {len(chains)} chains do not shift ({elapsed:.0f} s)", flush=True)
        return 1
    print(f"PASS: all {len(chains)} chains shift ({elapsed:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
