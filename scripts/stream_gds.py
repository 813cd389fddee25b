# Stream the routed DEF to GDS with the kit's cell and SRAM layouts
#   klayout -zz -rd def=DEF -rd gds=GDS -rd top=rast_top -rd lefs="A.lef B.lef" \
#       -rd layouts="A.gds B.gds" -rd map=LAYER.map -r scripts/stream_gds.py
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


names = ["def", "gds", "top", "lefs", "layouts", "map"]
arguments = {name: globals().get(name) for name in names}
missing = [name for name, value in arguments.items() if not value]
if missing:
    fail(f"missing arguments: {', '.join(missing)}")

# DEF with the technology and abstract LEFs
# The LEF paths are given in full, because the reader otherwise looks for them next to
# the DEF and drops the vias with only a warning when it cannot find them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments["map"]
config.lef_files = arguments["lefs"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(arguments["def"], options)
top = layout.cell(arguments["top"])
if top is None:
    fail(f"no top cell {arguments['top']} in {arguments['def']}")

# Abstracts out, layouts in
# Every macro of the LEFs that the DEF places loses its abstract and takes its shapes
# from the kit's GDS. Via cells made by the DEF reader stay.
macros = set()
for path in arguments["lefs"].split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

placed = set()
for cell in layout.each_cell():
    if cell.name in macros:
        placed.add(cell.name)
        cell.clear()

for path in arguments["layouts"].split():
    layout.read(path)

empty = sorted(name for name in placed if layout.cell(name) is None or layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(empty[:20])}")

# Top cell and its tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(arguments["top"]).copy_tree(top)
result.write(arguments["gds"])
print(f"stream_gds: {arguments['gds']} with {len(placed)} cell layouts")
