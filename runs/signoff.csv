name,figure,value
rast_top,bench_coverage_pixels_per_cycle,3.9363
rast_top,bench_output_pixels_per_cycle,3.9586
rast_top,cell_area_um2,777253
rast_top,core_area_um2,3.58878e+06
rast_top,die_area_um2,3.68277e+06
rast_top,excepted_endpoints,1882
rast_top,exceptions,3
rast_top,hold_slack_ns,0.040834
rast_top,max_delays_ns,51.36
rast_top,period_ns,11.36
rast_top,power_mw,115.725
rast_top,setup_slack_ns,-0.584125
rast_top,synth_cells,74579
rast_top,timed_endpoints,49733
rast_top,wire_length_um,3.69978e+06
rast_top_eco2,bench_coverage_pixels_per_cycle,3.9363
rast_top_eco2,bench_output_pixels_per_cycle,3.9586
rast_top_eco2,cell_area_um2,778488
rast_top_eco2,core_area_um2,3.58878e+06
rast_top_eco2,die_area_um2,3.68277e+06
rast_top_eco2,eco_cells,318
rast_top_eco2,excepted_endpoints,1894
rast_top_eco2,exceptions,3
rast_top_eco2,hold_slack_ns,-0.079664
rast_top_eco2,max_delays_ns,51.36
rast_top_eco2,period_ns,11.36
rast_top_eco2,power_mw,115.83
rast_top_eco2,setup_slack_ns,-2.06761
rast_top_eco2,synth_cells,74928
rast_top_eco2,timed_endpoints,49937
rast_top_eco2,wire_length_um,3.74217e+06
rast_top_eco1,bench_coverage_pixels_per_cycle,3.9363
rast_top_eco1,bench_output_pixels_per_cycle,3.9586
rast_top_eco1,cell_area_um2,777272
rast_top_eco1,core_area_um2,3.58878e+06
rast_top_eco1,die_area_um2,3.68277e+06
rast_top_eco1,eco_cells,5
rast_top_eco1,excepted_endpoints,1882
rast_top_eco1,exceptions,3
rast_top_eco1,hold_slack_ns,0.040834
rast_top_eco1,max_delays_ns,51.36
rast_top_eco1,period_ns,11.36
rast_top_eco1,power_mw,115.726
rast_top_eco1,setup_slack_ns,-0.584124
rast_top_eco1,synth_cells,74559
rast_top_eco1,timed_endpoints,49733
rast_top_eco1,wire_length_um,3.70024e+06
