#!/usr/bin/env python3
# Scan shift check on bad inputs

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SCRIPT = REPO / "scripts" / "scan_shift.py"

BROKEN_CHAIN = 3
SWAPPED_POSITIONS = (1000, 1600)
SHORT_CHAIN = 6
LONG_CHAIN = 5


def load_script():
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("scan_shift", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def say(text):
    print(f"test scan shift: {text}", flush=True)


def swap_scan_data(text, first, second):
    spans = []
    for name in (first, second):
        match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
        if not match:
            raise SystemExit(f"test scan shift: {name} not found in the netlist")
        pin = text.index(".SCD(", match.end())
        if pin > text.index(";", match.end()):
            raise SystemExit(f"test scan shift: {name} has no scan data pin")
        start = pin + len(".SCD(")
        end = text.index(")", start)
        spans.append((start, end))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    return (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])


# Move the last flop of one chain to the end of another, so that both lengths are wrong
def move_last_flop(text, source, target):
    preamble = []
    blocks = {}
    order = []
    for line in text.splitlines(True):
        fields = line.split()
        if fields and fields[0] == "chain":
            chain = int(fields[1])
            blocks[chain] = [fields, []]
            order.append(chain)
        elif order:
            blocks[order[-1]][1].append(line)
        else:
            preamble.append(line)

    _, clock, name = blocks[source][1].pop().split()
    target_length = int(blocks[target][0][4])
    blocks[target][1].append(f"{target_length} {clock} {name}\n")
    blocks[target][0][4] = str(target_length + 1)
    blocks[source][0][4] = str(int(blocks[source][0][4]) - 1)
    return "".join(preamble + [" ".join(blocks[chain][0]) + "\n" + "".join(blocks[chain][1]) for chain in order])


def run(arguments, environment):
    say("running " + " ".join(str(argument) for argument in arguments))
    process = subprocess.Popen([sys.executable, str(SCRIPT)] + [str(argument) for argument in arguments],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    lines = []
    for line in process.stdout:
        print("    " + line, end="", flush=True)
        lines.append(line.rstrip("\n"))
    return process.wait(), lines


def main():
    parser = argparse.ArgumentParser(description="Run the scan shift check on broken copies of its inputs.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    scan_shift = load_script()
    args.out.mkdir(parents=True, exist_ok=True)
    chains = scan_shift.read_chains(args.chains)
    failures = []

    # Break one chain by swapping the scan data pins of two of its flops
    first, second = (chains[BROKEN_CHAIN].flops[position][1] for position in SWAPPED_POSITIONS)
    say(f"swapping the scan data pins of {first} and {second} in chain {BROKEN_CHAIN}")
    bad_netlist = args.out / "psfp_broken.v"
    bad_netlist.write_text(swap_scan_data(args.netlist.read_text(), first, second))

    say(f"moving the last flop of chain {SHORT_CHAIN} to chain {LONG_CHAIN} in the description")
    bad_chains = args.out / "chains_wrong_length.txt"
    bad_chains.write_text(move_last_flop(args.chains.read_text(), SHORT_CHAIN, LONG_CHAIN))

    # Run both faults in one simulation, each on chains of its own
    code, lines = run(["--netlist", bad_netlist, "--chains", bad_chains, "--out", args.out / "broken"],
                      os.environ)
    # The broken chain loses the flops between the swapped pins, and the moved flop stays where it is
    shortened = chains[BROKEN_CHAIN].length - (SWAPPED_POSITIONS[1] - SWAPPED_POSITIONS[0])
    expected_delays = {
        BROKEN_CHAIN: shortened,
        SHORT_CHAIN: chains[SHORT_CHAIN].length,
        LONG_CHAIN: chains[LONG_CHAIN].length,
    }
    for chain in range(len(chains)):
        verdict = "FAIL" if chain in expected_delays else "PASS"
        found = [line for line in lines if line.startswith(f"chain {chain} {verdict}:")]
        if not found:
            failures.append(f"chain {chain} did not {verdict.lower()} on the broken inputs")
        elif chain in expected_delays:
            fit = f"follows {chains[chain].input_port} {expected_delays[chain]} cycles later"
            if fit not in found[0]:
                failures.append(f"chain {chain} failed without finding that its output {fit}")
    if code != 1 or not lines or not lines[-1].startswith("FAIL:"):
        failures.append(f"the broken inputs ended with exit code {code}, not 1 and a FAIL line")

    # Declare a length that disagrees with the flops listed
    lines = args.chains.read_text().splitlines(True)
    for index, line in enumerate(lines):
        if line.startswith(f"chain {SHORT_CHAIN} "):
            header = line.split()
            header[4] = str(int(header[4]) + 1)
            lines[index] = " ".join(header) + "\n"
    miscounted = args.out / "chains_miscounted.txt"
    miscounted.write_text("".join(lines))
    code, lines = run(["--netlist", args.netlist, "--chains", miscounted, "--out", args.out / "miscounted"],
                      os.environ)
    if code != 2 or not any(f"chain {SHORT_CHAIN} declares" in line for line in lines):
        failures.append(f"the miscounted description ended with exit code {code}, not 2 and its reason")

    # Run without a simulator
    environment = {key: value for key, value in os.environ.items() if key != "SCAN_SIM_RUN"}
    code, lines = run(["--netlist", args.netlist, "--chains", args.chains, "--out", args.out / "unset"],
                      environment)
    if code != 2 or not lines or not lines[-1].startswith("FAIL:"):
        failures.append(f"a run without a simulator ended with exit code {code}, not 2 and a FAIL line")

    for failure in failures:
        say(failure)
    if failures:
        say("FAIL")
        return 1
    say("PASS: every bad input was rejected for its own reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
