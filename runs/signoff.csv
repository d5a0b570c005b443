name,figure,value
cmb_bank,bench_port_rate_pct,100
cmb_bank,bench_read_latency_cycles,9
cmb_bank,cell_area_um2,3653.53
cmb_bank,core_area_um2,11417.7
cmb_bank,die_area_um2,11884.5
cmb_bank,excepted_endpoints,0
cmb_bank,exceptions,2
cmb_bank,hold_slack_ns,0.009443
cmb_bank,period_ns,1
cmb_bank,power_mw,22.2597
cmb_bank,setup_slack_ns,0.035985
cmb_bank,synth_cells,13737
cmb_bank,timed_endpoints,25872
cmb_bank,wire_length_um,191582
cmb_top,bench_port_rate_pct,100
cmb_top,bench_read_latency_cycles,9
cmb_top,cell_area_um2,7540.28
cmb_top,core_area_um2,27861.8
cmb_top,die_area_um2,131310
cmb_top,excepted_endpoints,852
cmb_top,exceptions,18
cmb_top,hold_slack_ns,0.023997
cmb_top,max_delays_ns,1
cmb_top,period_ns,1
cmb_top,power_mw,185.166
cmb_top,setup_slack_ns,0.027248
cmb_top,synth_cells,25393
cmb_top,timed_endpoints,43000
cmb_top,wire_length_um,1.04266e+06
