name,figure,value
hrs_slice,bench_cycles,12131
hrs_slice,bench_first_flit_cycles,13
hrs_slice,bench_line_rate_pct,100
hrs_slice,bench_readmit_cycles,2586
hrs_slice,bench_sweep_cycles,519
hrs_slice,cell_area_um2,4036.62
hrs_slice,core_area_um2,18890.5
hrs_slice,die_area_um2,19240.2
hrs_slice,excepted_endpoints,0
hrs_slice,exceptions,3
hrs_slice,hold_slack_ns,0.001045
hrs_slice,period_ns,0.8889
hrs_slice,power_mw,75.6377
hrs_slice,setup_slack_ns,0.002363
hrs_slice,synth_cells,21459
hrs_slice,timed_endpoints,29185
hrs_slice,wire_length_um,313413
hrs_top,bench_cycles,12131
hrs_top,bench_first_flit_cycles,13
hrs_top,bench_line_rate_pct,100
hrs_top,bench_readmit_cycles,2586
hrs_top,bench_sweep_cycles,519
hrs_top,cell_area_um2,9506.36
hrs_top,core_area_um2,268935
hrs_top,die_area_um2,273789
hrs_top,excepted_endpoints,4769
hrs_top,exceptions,16
hrs_top,hold_slack_ns,0.00949
hrs_top,max_delays_ns,10.8889
hrs_top,period_ns,0.8889
hrs_top,power_mw,656.674
hrs_top,setup_slack_ns,0.00262
hrs_top,synth_cells,29032
hrs_top,timed_endpoints,30415
hrs_top,wire_length_um,2.18759e+06
