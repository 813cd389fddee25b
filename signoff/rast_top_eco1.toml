# rast_top with ECO 1 (sorter tie-break), run from its patched tree build/eco1/tree
include = "signoff/rast_top.limits.toml"
design = "design.json"

# The tree's own synthesis of the patched RTL; build/eco1, build/base and build/kit
# are links to the checkout's build folder
[files]
synth = "build/rast_top/synth.v"
odb = "build/eco1/eco1.odb"
gds = "build/eco1/eco1.gds"

# Modes, both from the one SDC (SIGNOFF_MODE selects)
[[mode]]
name = "func"
sdc = ["constraints/rast_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.sdc"]

# SRAMs, with the run-time LEFs that give their inputs a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit these pins to 0.04 ns of slew, which no kit driver meets. OpenSTA sets slew limits on designs, ports and clocks only, so the SDC holds them to the design limit of 1.5 ns"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Mux-D scan is inserted after the floorplan and stitched after global placement; test_mode only bypasses the reset synchronizer"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Asynchronous reset, released through the two stages of reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test_mode the tester drives the reset of every register directly, bypassing the synchronizer, and holds it high while shifting"

# Structure
[[allow]]
what = "constant_output"
names = ["pix_data[43]", "pix_data[44]", "pix_data[45]", "pix_data[46]", "pix_data[47]"]
reason = "Reserved bits [47:43] of the output beat, 0 by the specification (Output beat table)"

# ECO
# The base revision's final database, with its clock tree, pins and outline. Of its
# placement only the cells that the ECO takes away or moves may differ.
[frozen]
start = "build/base/final.odb"
keep = ["clock_tree", "placement", "pins", "outline"]
except = ["u_edge_sort.u_compare.u_join", "_073491_", "_073492_", "_073494_"]
reason = "The tie-break's cells take the place of the kit or2 u_join, which joined the less-than and the equality, and of the less-than's last three gates, the o21ai_0 _073491_ and _073492_ and the a21oi_1 _073494_ that drives top_less, whose inputs they read, so all four are removed. The ECO adds no flop and moves no start cell."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
