#!/usr/bin/env python3
# PSFP global route congestion map

import argparse
import re
import struct
import subprocess
import zlib
from collections import defaultdict


def read_macro_lefs(settings_file):
    """Take the macros' LEF files from the flow settings."""
    script = "source {%s}; foreach lef $macro_lefs { puts $lef }" % settings_file
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return output.split()


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    die = None
    macros = []
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*-\s+\S+\s+(\S+).*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("R90", "R270", "MX90", "MY90"):
                    width, height = height, width
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                macros.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    return die, macros


def read_overflow(path):
    """Sum the overflow of each gcell box in the router's congestion report."""
    overflow = defaultdict(int)
    amount = 0
    with open(path) as stream:
        for line in stream:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                amount = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                overflow[tuple(float(value) for value in match.groups())] += amount
    return overflow


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw global route overflow over the macro outlines.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="flow settings that name the macros' LEF files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, read_macro_sizes(read_macro_lefs(args.settings)))
    overflow = read_overflow(args.report)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        left = max(0, int((box[0] - die[0]) / args.scale))
        right = min(width - 1, int((box[2] - die[0]) / args.scale))
        top = max(0, int((die[3] - box[3]) / args.scale))
        bottom = min(height - 1, int((die[3] - box[1]) / args.scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (190, 190, 190))
    # Draw overflow from yellow (one track) to red (ten and more)
    for box, amount in overflow.items():
        share = min(1.0, amount / 10.0)
        fill(box, (255, int(220 * (1.0 - share)), 0))
    write_png(args.out, width, height, pixels)
    print("congestion map: %d gcells over capacity, %d tracks, written to %s" % (
        len(overflow), sum(overflow.values()), args.out))


main()
