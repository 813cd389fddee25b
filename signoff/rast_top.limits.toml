# Felting-RAST coverage rasterizer, the specification's limits
kind = "block"
kit = "sky130hd"
cells = 78000                      # twice the planned 39,000 cells

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Power and routing
[limits]
ir_drop_pct = 3                    # per rail

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[routing]
top_layer = "met4"                 # met5 carries the chip's grid

# Core clock, 88 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.36
uncertainty_ns = [0.05, 0.35]

# Scan shift, 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Edge stream, west end
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10

# Compositor link, east end
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
load_ff = 25

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Sustained coverage rate
[[goal]]
figure = "bench_coverage_pixels_per_cycle"
min = 3.9

# Outline fixed at RTL freeze: 45% starting utilization at about 3:1,
# die 3,302.34 x 1,115.20 um
[[goal]]
figure = "die_area_um2"
max = 3683000
