"""Draws a DEF of rast_top as a small PNG for the README and the run records.

Run with klayout: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png_file=PNG
"""
import os

import pya

pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
lefs = [
    f"{pdk}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    f"{pdk}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    f"{pdk}/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    f"{pdk}/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

# Cell outlines instead of the cells' own layers, which would hide the floorplan
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1500, 560)
