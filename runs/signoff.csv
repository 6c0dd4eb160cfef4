name,figure,value
pce_part,bench_coefficient_latency_cycles,110
pce_part,bench_cycles,28305
pce_part,bench_sample_bits_per_cycle,2048
pce_part,cell_area_um2,16179.5
pce_part,core_area_um2,34542.4
pce_part,die_area_um2,35354.3
pce_part,excepted_endpoints,0
pce_part,exceptions,2
pce_part,hold_slack_ns,0.003411
pce_part,period_ns,0.94117
pce_part,power_mw,77.3947
pce_part,setup_slack_ns,0.023979
pce_part,synth_cells,106724
pce_part,timed_endpoints,109050
pce_part,wire_length_um,544282
pce_top,bench_coefficient_latency_cycles,110
pce_top,bench_cycles,28305
pce_top,bench_sample_bits_per_cycle,2048
pce_top,cell_area_um2,12806.5
pce_top,core_area_um2,344167
pce_top,die_area_um2,346901
pce_top,excepted_endpoints,25560
pce_top,exceptions,14
pce_top,hold_slack_ns,-0.026151
pce_top,max_delays_ns,0.94117
pce_top,period_ns,0.94117
pce_top,power_mw,386.641
pce_top,setup_slack_ns,-0.655173
pce_top,synth_cells,41387
pce_top,timed_endpoints,81444
pce_top,wire_length_um,1.28334e+06
