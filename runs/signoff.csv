name,figure,value
cpr,bench_cycles,3065
cpr,bench_steady_end_ns,2857.34
cpr,bench_steady_start_ns,49.393
cpr,bench_symbols_per_cycle,4
cpr,cell_area_um2,6247.09
cpr,core_area_um2,15790.1
cpr,die_area_um2,16462
cpr,excepted_endpoints,32
cpr,exceptions,4
cpr,hold_slack_ns,0.008036
cpr,period_ns,0.941176
cpr,power_mw,86.069
cpr,setup_slack_ns,0.018741
cpr,synth_cells,50468
cpr,timed_endpoints,20770
cpr,wire_length_um,230060
cpr-eco,bench_cycles,3065
cpr-eco,bench_steady_end_ns,2857.34
cpr-eco,bench_steady_start_ns,49.393
cpr-eco,bench_symbols_per_cycle,4
cpr-eco,cell_area_um2,6753.63
cpr-eco,core_area_um2,15790.1
cpr-eco,die_area_um2,16462
cpr-eco,excepted_endpoints,32
cpr-eco,exceptions,4
cpr-eco,hold_slack_ns,0.008883
cpr-eco,period_ns,0.941176
cpr-eco,power_mw,90.0605
cpr-eco,setup_slack_ns,0.000514
cpr-eco,synth_cells,51691
cpr-eco,timed_endpoints,20770
cpr-eco,wire_length_um,234763
