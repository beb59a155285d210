name,figure,value
sydney_sre,bench_cycles,178205
sydney_sre,bench_rect_pixels_per_cycle,1
sydney_sre,bench_strips_measured_pct,100
sydney_sre,cell_area_um2,1.48006e+06
sydney_sre,core_area_um2,7.47525e+06
sydney_sre,die_area_um2,7.59476e+06
sydney_sre,excepted_endpoints,11920
sydney_sre,exceptions,16
sydney_sre,hold_slack_ns,0.018814
sydney_sre,max_delays_ns,66.281
sydney_sre,period_ns,9.615
sydney_sre,power_mw,259
sydney_sre,setup_slack_ns,0.104005
sydney_sre,synth_cells,96120
sydney_sre,timed_endpoints,130617
sydney_sre,wire_length_um,5.80896e+06
