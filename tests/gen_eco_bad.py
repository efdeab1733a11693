#!/usr/bin/env python3
"""Oversized ECO case"""

from pathlib import Path

# Write a base with two cells and an ECO that adds 401 and moves one
folder = Path(__file__).parent / "cases" / "eco_bad"
folder.mkdir(parents=True, exist_ok=True)
header = "VERSION 5.8 ;\nDESIGN psfp ;\nUNITS DISTANCE MICRONS 1000 ;\n"
base = ["- u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;", "- u_b sg13g2_nand2_1 + PLACED ( 5000 3780 ) N ;"]
eco = ["- u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;", "- u_b sg13g2_nand2_1 + PLACED ( 5480 3780 ) N ;"]
eco += [f"- eco_{index} sg13g2_buf_1 + PLACED ( {10000 + 1920 * index} 7560 ) N ;" for index in range(401)]
for name, components in (("base.def", base), ("eco.def", eco)):
    body = "\n".join(f"    {line}" for line in components)
    text = f"{header}COMPONENTS {len(components)} ;\n{body}\nEND COMPONENTS\nEND DESIGN\n"
    (folder / name).write_text(text)
    print(f"gen_eco_bad: {name} with {len(components)} components")
