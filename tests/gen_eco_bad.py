#!/usr/bin/env python3
"""Bad ECO cases"""

from pathlib import Path

HEADER = "VERSION 5.8 ;\nDESIGN psfp ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def write_case(name, layouts):
    folder = Path(__file__).parent / "cases" / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, (components, nets) in layouts.items():
        component_text = "\n".join(f"    {line}" for line in components)
        net_text = "".join(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;\n"
                           for net, pins in nets.items())
        text = (f"{HEADER}COMPONENTS {len(components)} ;\n{component_text}\nEND COMPONENTS\n"
                f"NETS {len(nets)} ;\n{net_text}END NETS\nEND DESIGN\n")
        (folder / file_name).write_text(text)
        print(f"gen_eco_bad: {name}/{file_name} with {len(components)} components and {len(nets)} nets")


# Write a base with two cells and an ECO that adds 401 and moves one
base = ["- u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;", "- u_b sg13g2_nand2_1 + PLACED ( 5000 3780 ) N ;"]
eco = ["- u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;", "- u_b sg13g2_nand2_1 + PLACED ( 5480 3780 ) N ;"]
eco += [f"- eco_{index} sg13g2_buf_1 + PLACED ( {10000 + 1920 * index} 7560 ) N ;" for index in range(401)]
nets = {"n_a": [("u_a", "Y"), ("u_b", "A")]}
write_case("eco_bad", {"base.def": (base, nets), "eco.def": (eco, nets)})

# Write a metal-only ECO that takes one spare and moves one fill cell
base = [
    "- u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;",
    "- spare_g000_nand2_2_0 sg13g2_nand2_2 + PLACED ( 3000 3780 ) N ;",
    "- spare_g000_inv_2_0 sg13g2_inv_2 + PLACED ( 5400 3780 ) N ;",
    "- spare_g000_tie_low_0 sg13g2_tielo + PLACED ( 7000 3780 ) N ;",
    "- FILLER_0_1 sg13g2_fill_2 + PLACED ( 9000 3780 ) N ;",
]
eco = base[:4] + ["- FILLER_0_1 sg13g2_fill_2 + PLACED ( 9480 3780 ) N ;"]
base_nets = {
    "n_a": [("u_a", "Y")],
    "spare_g000_low_0": [("spare_g000_tie_low_0", "L_LO"), ("spare_g000_nand2_2_0", "A"),
                         ("spare_g000_nand2_2_0", "B"), ("spare_g000_inv_2_0", "A")],
}
eco_nets = {
    "n_a": [("u_a", "Y"), ("spare_g000_nand2_2_0", "A"), ("spare_g000_nand2_2_0", "B")],
    "u_meter.charge[0]": [("spare_g000_nand2_2_0", "Y")],
    "spare_g000_low_0": [("spare_g000_tie_low_0", "L_LO"), ("spare_g000_inv_2_0", "A")],
}
write_case("eco_metal_bad", {"base.def": (base, base_nets), "eco.def": (eco, eco_nets)})
