name,figure,value
oqm_bank,bench_cycles_per_packet,1.943
oqm_bank,bench_release_latency_cycles,10
oqm_bank,bench_switches_per_packet,2.097
oqm_bank,cell_area_um2,12313.3
oqm_bank,core_area_um2,18816.4
oqm_bank,die_area_um2,26244
oqm_bank,excepted_endpoints,0
oqm_bank,exceptions,2
oqm_bank,hold_slack_ns,0.006893
oqm_bank,period_ns,0.8928
oqm_bank,power_mw,50.5835
oqm_bank,setup_slack_ns,0.026407
oqm_bank,synth_cells,74558
oqm_bank,timed_endpoints,65198
oqm_bank,wire_length_um,708170
vireo_oqm,bench_cycles_per_packet,1.943
vireo_oqm,bench_release_latency_cycles,10
vireo_oqm,bench_switches_per_packet,2.097
vireo_oqm,cell_area_um2,10877.3
vireo_oqm,core_area_um2,196150
vireo_oqm,die_area_um2,198120
vireo_oqm,excepted_endpoints,1324
vireo_oqm,exceptions,18
vireo_oqm,hold_slack_ns,0.009924
vireo_oqm,max_delays_ns,14.8928
vireo_oqm,period_ns,0.8928
vireo_oqm,power_mw,269.1
vireo_oqm,setup_slack_ns,0.006485
vireo_oqm,synth_cells,59116
vireo_oqm,timed_endpoints,47108
vireo_oqm,wire_length_um,1.07983e+06
