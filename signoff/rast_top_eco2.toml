# rast_top with ECO 2 (alpha threshold) on ECO 1, run from its patched tree build/eco2/tree
include = "signoff/rast_top.limits.toml"
design = "design.json"

# The tree's own synthesis of the patched RTL; build/eco2, build/base and build/kit
# are links to the checkout's build folder
[files]
synth = "build/rast_top/synth.v"
odb = "build/eco2/eco2.odb"
gds = "build/eco2/eco2.gds"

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
# ECO 1's final database, with its clock tree, pins and outline. Of its
# placement only the cells that the ECO takes away or moves may differ.
[frozen]
start = "build/eco1/eco1.odb"
keep = ["clock_tree", "placement", "pins", "outline"]
except = [
    "u_seg_input.threshold*",
    "u_seg_input.g_desc*.descriptor[24]*", "u_seg_input.g_desc*.descriptor[25]*",
    "u_seg_input.g_desc*.descriptor[26]*", "u_seg_input.g_desc*.descriptor[27]*",
    "u_seg_input.g_desc*.descriptor[28]*", "u_seg_input.g_desc*.descriptor[29]*",
    "u_resolve.stage2_threshold*", "u_resolve.stage3_threshold*", "u_resolve.stage4_threshold*",
    "_061009_", "_061013_", "_061017_", "_061021_", "_061025_", "_061026_", "_061080_",
    "_061085_", "_061087_", "_061091_", "_061092_", "_061093_", "_061099_", "_061104_",
    "_061105_", "_061107_", "_061113_", "_061122_", "_061123_",
    "wire1043", "wire1219", "wire1221", "wire1311", "wire2937", "wire2938", "wire2942",
    "wire2943", "wire3593",
    "hold2867", "hold3484",
]
reason = "The threshold's 48 flops are new sinks on existing clock leaves: the configuration register on the tile packet's gated clock, the descriptor bits on their entries' gated clocks, stages 2 and 3 on the free clock and stage 4 on its gated clock. The patch sweeps the 19 gates and 9 repeaters of the base that lose their loads to it, and the two hold delay cells on the scan hops that the new flops split lose their loads too. The ECO moves no start cell."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
