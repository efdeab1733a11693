# PSFP GDS merge

import os
import re
import subprocess
import sys

import pya

settings_file = os.environ["SETTINGS"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# Take the kit's file names from the flow settings
script = """source {%s}
foreach name {tech_lef cell_lef layer_map cell_gds} { puts "$name [set $name]" }
foreach name {macro_lefs macro_gds} { foreach item [set $name] { puts "$name $item" } }
""" % settings_file
lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
files = {}
for line in lines:
    key, value = line.split(" ", 1)
    files.setdefault(key, []).append(value)

# List the masters that the DEF places
masters = set()
with open(def_file) as stream:
    in_components = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
print("gds: %d masters placed in %s" % (len(masters), def_file))

# Read the DEF against the kit's LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = files["layer_map"][0]
config.read_lef_with_def = False
config.lef_files = files["tech_lef"] + files["cell_lef"] + files["macro_lefs"]
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: top cell %s" % top.name)

# Replace each master's abstract by its drawn layout
replaced = set()
for gds in files["cell_gds"] + files["macro_gds"]:
    print("gds: merging %s" % gds)
    source = pya.Layout()
    source.read(gds)
    for source_cell in source.each_cell():
        if source_cell.name not in masters or source_cell.name in replaced:
            continue
        target = layout.cell(layout.cell_by_name(source_cell.name))
        target.clear()
        target.copy_tree(source_cell)
        replaced.add(source_cell.name)

# Stop on a master that no GDS file holds
absent = sorted(masters - replaced)
if absent:
    print("gds: no layout for %d masters: %s" % (len(absent), ", ".join(absent)))
    sys.exit(1)
print("gds: %d masters replaced by their layouts" % len(replaced))

layout.write(gds_file)
print("gds: wrote %s" % gds_file)
