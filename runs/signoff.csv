name,figure,value
cmb_bank,bench_port_rate_pct,100
cmb_bank,bench_read_latency_cycles,9
cmb_bank,cell_area_um2,3646.47
cmb_bank,core_area_um2,11418
cmb_bank,die_area_um2,11886
cmb_bank,excepted_endpoints,0
cmb_bank,exceptions,2
cmb_bank,hold_slack_ns,0.008415
cmb_bank,period_ns,1
cmb_bank,power_mw,22.3051
cmb_bank,setup_slack_ns,0.045748
cmb_bank,synth_cells,13737
cmb_bank,timed_endpoints,25872
cmb_bank,wire_length_um,191109
cmb_bank_1200mhz,bench_port_rate_pct,100
cmb_bank_1200mhz,bench_read_latency_cycles,9
cmb_bank_1200mhz,cell_area_um2,3628.36
cmb_bank_1200mhz,core_area_um2,11418
cmb_bank_1200mhz,die_area_um2,11886
cmb_bank_1200mhz,excepted_endpoints,0
cmb_bank_1200mhz,exceptions,2
cmb_bank_1200mhz,hold_slack_ns,0.011956
cmb_bank_1200mhz,period_ns,0.833
cmb_bank_1200mhz,power_mw,26.7294
cmb_bank_1200mhz,setup_slack_ns,0.036575
cmb_bank_1200mhz,synth_cells,13779
cmb_bank_1200mhz,timed_endpoints,25872
cmb_bank_1200mhz,wire_length_um,188507
cmb_bank_eco,bench_port_rate_pct,100
cmb_bank_eco,bench_read_latency_cycles,9
cmb_bank_eco,cell_area_um2,3646.47
cmb_bank_eco,core_area_um2,11418
cmb_bank_eco,die_area_um2,11886
cmb_bank_eco,excepted_endpoints,0
cmb_bank_eco,exceptions,2
cmb_bank_eco,hold_slack_ns,0.008415
cmb_bank_eco,period_ns,1
cmb_bank_eco,power_mw,22.3052
cmb_bank_eco,setup_slack_ns,0.047992
cmb_bank_eco,synth_cells,13835
cmb_bank_eco,timed_endpoints,25872
cmb_bank_eco,wire_length_um,191144
cmb_top,bench_port_rate_pct,100
cmb_top,bench_read_latency_cycles,9
cmb_top,cell_area_um2,7686.68
cmb_top,core_area_um2,28815.2
cmb_top,die_area_um2,131917
cmb_top,excepted_endpoints,852
cmb_top,exceptions,18
cmb_top,hold_slack_ns,0.020119
cmb_top,max_delays_ns,1
cmb_top,period_ns,1
cmb_top,power_mw,185.618
cmb_top,setup_slack_ns,0.029898
cmb_top,synth_cells,25239
cmb_top,timed_endpoints,43060
cmb_top,wire_length_um,1.0138e+06
cmb_top_1200mhz,bench_port_rate_pct,100
cmb_top_1200mhz,bench_read_latency_cycles,9
cmb_top_1200mhz,cell_area_um2,8312.22
cmb_top_1200mhz,core_area_um2,28815.2
cmb_top_1200mhz,die_area_um2,131917
cmb_top_1200mhz,excepted_endpoints,852
cmb_top_1200mhz,exceptions,18
cmb_top_1200mhz,hold_slack_ns,0.012914
cmb_top_1200mhz,max_delays_ns,1.833
cmb_top_1200mhz,period_ns,0.833
cmb_top_1200mhz,power_mw,223.365
cmb_top_1200mhz,setup_slack_ns,0.029572
cmb_top_1200mhz,synth_cells,26754
cmb_top_1200mhz,timed_endpoints,43374
cmb_top_1200mhz,wire_length_um,1.01166e+06
cmb_top_eco,bench_port_rate_pct,100
cmb_top_eco,bench_read_latency_cycles,9
cmb_top_eco,cell_area_um2,7698.43
cmb_top_eco,core_area_um2,28815.2
cmb_top_eco,die_area_um2,131917
cmb_top_eco,excepted_endpoints,852
cmb_top_eco,exceptions,18
cmb_top_eco,hold_slack_ns,0.020297
cmb_top_eco,max_delays_ns,1
cmb_top_eco,period_ns,1
cmb_top_eco,power_mw,185.619
cmb_top_eco,setup_slack_ns,0.029143
cmb_top_eco,synth_cells,25253
cmb_top_eco,timed_endpoints,43060
cmb_top_eco,wire_length_um,1.01475e+06
