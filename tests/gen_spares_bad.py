#!/usr/bin/env python3
"""Bad spare cell case"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_spares import read_lef, read_settings  # noqa: E402

parser = argparse.ArgumentParser(description="Write a small layout with spare groups, broken or clean.")
parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"))
parser.add_argument("--out", default=str(Path(__file__).parent / "cases" / "spares_bad"))
parser.add_argument("--clean", action="store_true", help="leave out the faults")
args = parser.parse_args()
settings = read_settings(args.settings)
masters = read_lef(settings["cell_lef"])
flop = settings["spare_flop_cell"]
diode = settings["spare_diode_cell"]

components = []
nets = {}
groups = []


def connect(net, inst, pin):
    nets.setdefault(net, []).append((inst, pin))


def place(inst, master, x, y):
    components.append(f"- {inst} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")


# Lay the function cells, the clock and scan enable buffers and one chain
place("clkbuf_0_clk", "sg13g2_buf_8", 40, 100)
place("u_meter.first_reg", "sg13g2_sdfrbpq_1", 60, 100)
place("u_meter.last_reg", "sg13g2_sdfrbpq_1", 80, 100)
place("u_meter.sum", "sg13g2_nand2_1", 100, 100)
place("scan_en_buffer", "sg13g2_buf_4", 120, 100)
place("scan_out_buffer", "sg13g2_buf_1", 140, 100)
connect("clk", "PIN", "clk")
connect("clk", "clkbuf_0_clk", "A")
connect("clknet_0_clk", "clkbuf_0_clk", "X")
connect("scan_en", "PIN", "scan_en")
connect("scan_en", "scan_en_buffer", "A")
connect("scan_en_buffered", "scan_en_buffer", "X")
place("u_core_reset_sync.stages[1]", "sg13g2_dfrbpq_1", 20, 100)
place("reset_buffer", "sg13g2_buf_4", 30, 100)
connect("core_rst_n", "u_core_reset_sync.stages[1]", "Q")
connect("core_rst_n", "reset_buffer", "A")
connect("core_rst_n_buffered", "reset_buffer", "X")
for reg in ("u_meter.first_reg", "u_meter.last_reg"):
    connect("clknet_0_clk", reg, "CLK")
    connect("scan_en_buffered", reg, "SCE")
    connect("core_rst_n_buffered", reg, "RESET_B")
connect("scan_in[0]", "PIN", "scan_in[0]")
connect("scan_in[0]", "u_meter.first_reg", "SCD")
connect("u_meter.first_q", "u_meter.first_reg", "Q")
connect("u_meter.first_q", "u_meter.sum", "A")
connect("u_meter.last_q", "u_meter.last_reg", "Q")
connect("u_meter.last_q", "u_meter.sum", "B")
connect("u_meter.last_q", "scan_out_buffer", "A")
connect("scan_out[0]", "scan_out_buffer", "X")
connect("scan_out[0]", "PIN", "scan_out[0]")
connect("u_meter.sum_out", "u_meter.sum", "Y")


# Build the groups as the placement stage does, with one tie cell per six inputs
def spare_group(group, x, y, cells, chain_in, chain_out):
    ties = {"low": [0, None], "high": [0, None]}

    def tie(rail):
        count, net = ties[rail]
        if net is None or len(nets[net]) - 1 >= settings["spare_tie_fanout"]:
            net = f"spare_{group}_{rail}_{count}"
            inst = f"spare_{group}_tie_{rail}_{count}"
            master, pin = (settings["tie_low_cell"], settings["tie_low_pin"]) if rail == "low" else \
                (settings["tie_high_cell"], settings["tie_high_pin"])
            members.append((inst, master))
            connect(net, inst, pin)
            ties[rail] = [count + 1, net]
        return net

    members = []
    for master, count in cells.items():
        short = master.removeprefix("sg13g2_")
        for index in range(count):
            inst = f"spare_{group}_{short}_{index}"
            members.append((inst, master))
            if master == diode:
                continue
            if master == flop:
                connect("clknet_0_clk", inst, "CLK")
                connect("scan_en_buffered", inst, "SCE")
                connect(chain_in, inst, "SCD")
                chain_in = chain_out if index == count - 1 else f"{inst}_Q"
                connect(chain_in, inst, "Q")
                connect(tie("low"), inst, "D")
                connect("core_rst_n", inst, "RESET_B")
                continue
            for pin in [pin for pin, direction in masters[master][2].items() if direction == "INPUT"]:
                connect(tie("low"), inst, pin)
    for index, (inst, master) in enumerate(members):
        place(inst, master, x - 15 + 5 * (index % 6), y + 3.78 * ((index // 6) % 5 - 2))
    groups.append(f"{group} {x:.2f} {y:.2f} {len(members)}")


spare_group("m0", 300, 300, settings["spare_cluster_cells"], None, None)
if settings["spare_select_cells"]:
    spare_group("s0", 450, 300, settings["spare_select_cells"], None, None)
spare_group("g000", 600, 300, settings["spare_group_cells"], "u_meter.first_q", "spare_g000_chain")
spare_group("g001", 900, 300, settings["spare_group_cells"], "spare_g000_chain", "spare_g001_chain")
connect("spare_g001_chain", "u_meter.last_reg", "SCD")

# Break the layout
def move(inst, pin, net):
    for connections in nets.values():
        if (inst, pin) in connections:
            connections.remove((inst, pin))
    if net:
        connect(net, inst, pin)


if not args.clean:
    # Put a spare input on a function net
    move("spare_m0_nand2_2_0", "B", "u_meter.first_q")

    # Tie one gate input high, leave another open and tie a flop's reset high
    tie_high_net = "spare_g000_high_0"
    components.append(f"- spare_g000_tie_high_0 {settings['tie_high_cell']} + PLACED ( 600000 300000 ) N ;")
    connect(tie_high_net, "spare_g000_tie_high_0", settings["tie_high_pin"])
    move("spare_g000_nor2_2_1", "A", tie_high_net)
    move("spare_g000_sdfrbpq_1_0", "RESET_B", tie_high_net)
    move("spare_g000_inv_2_1", "A", None)

    # Let a spare output drive a function pin
    move("u_meter.sum", "A", "u_meter.spare_driven")
    move("spare_g000_buf_8_0", "X", "u_meter.spare_driven")

    # Hang a repair buffer that drives nothing on the last tie-low net of g001
    spare_low = max((net for net in nets if net.startswith("spare_g001_low_")), key=lambda net: int(net.split("_")[-1]))
    place("rebuffer7", "sg13g2_buf_2", 910, 300)
    connect(spare_low, "rebuffer7", "A")
    connect("net7", "rebuffer7", "X")

    # Plan group g001 200 um west of where it stands
    groups[-1] = groups[-1].replace("900.00", "700.00")

# Write the DEF and the group record
folder = Path(args.out)
folder.mkdir(parents=True, exist_ok=True)
pins = {"clk": "INPUT", "scan_en": "INPUT", "scan_in[0]": "INPUT", "scan_out[0]": "OUTPUT"}
lines = ["# Written by tests/gen_spares_bad.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
         "DESIGN psfp ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1200000 600000 ) ;",
         f"COMPONENTS {len(components)} ;"]
lines += [f"    {line}" for line in components]
lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
lines += [f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL ;" for pin, direction in pins.items()]
lines += ["END PINS", f"NETS {len(nets)} ;"]
for net, connections in nets.items():
    lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN"]
(folder / "psfp.def").write_text("\n".join(lines) + "\n")
(folder / "spare_groups.txt").write_text("# Written by tests/gen_spares_bad.py\n# group x_um y_um cells\n"
                                         + "\n".join(groups) + "\n")
print(f"gen_spares_bad: {folder} with {len(components)} components, {len(nets)} nets and {len(groups)} groups"
      + (", clean" if args.clean else ""))
