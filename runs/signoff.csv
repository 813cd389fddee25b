name,figure,value
rast_top,bench_coverage_pixels_per_cycle,3.9363
rast_top,bench_output_pixels_per_cycle,3.9586
rast_top,cell_area_um2,794588
rast_top,core_area_um2,3.58878e+06
rast_top,die_area_um2,3.68277e+06
rast_top,excepted_endpoints,1816
rast_top,exceptions,3
rast_top,hold_slack_ns,-0.888224
rast_top,max_delays_ns,51.36
rast_top,period_ns,11.36
rast_top,power_mw,115.184
rast_top,setup_slack_ns,-7.32043
rast_top,synth_cells,97224
rast_top,timed_endpoints,47645
rast_top,wire_length_um,5.24514e+06
