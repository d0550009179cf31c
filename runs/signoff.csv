name,figure,value
cpr_tributary,bench_cycles,2115
cpr_tributary,bench_symbols_per_cycle,4
cpr_tributary,cell_area_um2,10887.1
cpr_tributary,core_area_um2,19228.1
cpr_tributary,die_area_um2,19534.9
cpr_tributary,excepted_endpoints,32
cpr_tributary,exceptions,6
cpr_tributary,hold_slack_ns,-0.055433
cpr_tributary,period_ns,0.941
cpr_tributary,power_mw,50.7425
cpr_tributary,setup_slack_ns,0.003334
cpr_tributary,synth_cells,66668
cpr_tributary,throughput_gbaud,4.2508
cpr_tributary,timed_endpoints,75988
cpr_tributary,wire_length_um,257042
