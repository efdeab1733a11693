#!/usr/bin/env python3
# Layers changed between two layouts

import hashlib
import os
import sys

import pya as db


def layer_digests(path):
    """Return {layer/datatype: (shape count, digest)} of the top cell's own shapes, and a digest of its instances."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        boxes = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                       for shape in top.shapes(index).each())
        digest = hashlib.sha256("\n".join(boxes).encode()).hexdigest()[:16]
        digests[f"{info.layer}/{info.datatype}"] = (len(boxes), digest)
    # Cells of the libraries stand for the base layers, and the router's via cells for the cuts
    cells = []
    vias = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith(("sg13g2_", "RM_")):
            cells.append(f"{name} {inst.trans}")
        else:
            vias.setdefault(name, []).append(str(inst.trans))
    for name, places in vias.items():
        places.sort()
        digests[name] = (len(places), hashlib.sha256("\n".join(places).encode()).hexdigest()[:16])
    cells.sort()
    return digests, len(cells), hashlib.sha256("\n".join(cells).encode()).hexdigest()[:16]


def main():
    base_path = os.environ["BASE_GDS"]
    eco_path = os.environ["ECO_GDS"]
    map_path = os.environ["LAYER_MAP"]

    # Name the layers from the kit's map
    names = {}
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#"):
                names.setdefault(f"{fields[2]}/{fields[3]}", fields[0])

    print(f"== layer changes: reading {base_path}")
    base, base_count, base_instances = layer_digests(base_path)
    print(f"== layer changes: reading {eco_path}")
    eco, eco_count, eco_instances = layer_digests(eco_path)

    # Compare the cell instances and each layer's shapes
    same = "same" if base_instances == eco_instances else "changed"
    print(f"library cells: {base_count} and {eco_count}, {same}")
    def order(key):
        return (0, *map(int, key.split("/"))) if key[0].isdigit() else (1, key)

    for layer in sorted(set(base) | set(eco), key=order):
        before = base.get(layer, (0, "-"))
        after = eco.get(layer, (0, "-"))
        state = "same" if before[1] == after[1] else "changed"
        print(f"{layer:16s} {names.get(layer, 'via cell'):12s} {before[0]:9d} {after[0]:9d}  {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
