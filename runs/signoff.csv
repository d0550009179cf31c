name,figure,value
cpr,bench_cycles,3206
cpr,bench_symbols_per_cycle,16
cpr,cell_area_um2,2851.26
cpr,core_area_um2,98705.4
cpr,die_area_um2,101822
cpr,excepted_endpoints,520
cpr,exceptions,16
cpr,hold_slack_ns,0.00306
cpr,max_delays_ns,14.941
cpr,multicycles,3
cpr,period_ns,0.941
cpr,power_mw,229.219
cpr,setup_slack_ns,0.03784
cpr,synth_cells,16238
cpr,throughput_gbaud,17.0032
cpr,timed_endpoints,21364
cpr,wire_length_um,198805
cpr_tributary,bench_cycles,2115
cpr_tributary,bench_symbols_per_cycle,4
cpr_tributary,cell_area_um2,11058.8
cpr_tributary,core_area_um2,20842.4
cpr_tributary,die_area_um2,21163.2
cpr_tributary,excepted_endpoints,32
cpr_tributary,exceptions,6
cpr_tributary,hold_slack_ns,0.005003
cpr_tributary,period_ns,0.941
cpr_tributary,power_mw,51.261
cpr_tributary,setup_slack_ns,0.010225
cpr_tributary,synth_cells,66955
cpr_tributary,throughput_gbaud,4.2508
cpr_tributary,timed_endpoints,75988
cpr_tributary,wire_length_um,260536
