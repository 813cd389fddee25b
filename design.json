{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/seg_input.sv",
    "rtl/edge_setup.sv",
    "rtl/edge_prep.sv",
    "rtl/edge_sort_compare.sv",
    "rtl/edge_sort_reader.sv",
    "rtl/edge_sort.sv",
    "rtl/active_list.sv",
    "rtl/band_walker.sv",
    "rtl/coverage_lane.sv",
    "rtl/accumulator.sv",
    "rtl/resolve.sv",
    "rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.36,
      "target_ns": 11.36
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=directed +stall",
      "+test=random_a +seed=1",
      "+test=random_b +seed=2 +stall",
      "+test=overflow",
      "+test=overflow +seed=4 +stall",
      "+test=reset +seed=3",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rast_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coverage_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
