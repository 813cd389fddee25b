# Stream the routed DEF to GDS with the kit's cell and SRAM layouts
#   klayout -zz -rd def=DEF -rd gds=GDS -rd top=rast_top -rd lefs="A.lef B.lef" \
#       -rd layouts="A.gds B.gds" -rd map=LAYER.map -r scripts/stream_gds.py
import os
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
# The LEF paths are made absolute, because the reader looks for relative ones next to
# the DEF. A macro it cannot find becomes a dummy of no size, and a mirrored SRAM then
# lands away from its place in the database with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments["map"]
config.lef_files = [os.path.abspath(path) for path in arguments["lefs"].split()]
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
blocks = set()
for path in arguments["lefs"].split():
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros.add(macro)
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)

masters = set()
with open(arguments["def"]) as design:
    inside = False
    for line in design:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
unknown = sorted(masters - macros)
if unknown:
    fail(f"no LEF defines {', '.join(unknown)}")

placed = set()
for cell in layout.each_cell():
    if cell.name in blocks and cell.bbox().empty():
        fail(f"{cell.name} came from no LEF, so its instances cannot be placed right")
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
