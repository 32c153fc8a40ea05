name,figure,value
oqm_bank,bench_cycles_per_packet,1.934
oqm_bank,bench_release_latency_cycles,11
oqm_bank,bench_switches_per_packet,2.1
oqm_bank,cell_area_um2,12300.4
oqm_bank,core_area_um2,18816.4
oqm_bank,die_area_um2,26244
oqm_bank,excepted_endpoints,0
oqm_bank,exceptions,2
oqm_bank,hold_slack_ns,0.006822
oqm_bank,period_ns,0.8928
oqm_bank,power_mw,50.985
oqm_bank,setup_slack_ns,0.037541
oqm_bank,synth_cells,75670
oqm_bank,timed_endpoints,64308
oqm_bank,wire_length_um,701289
vireo_oqm,bench_cycles_per_packet,1.934
vireo_oqm,bench_release_latency_cycles,11
vireo_oqm,bench_switches_per_packet,2.1
vireo_oqm,cell_area_um2,10893.1
vireo_oqm,core_area_um2,196150
vireo_oqm,die_area_um2,198120
vireo_oqm,excepted_endpoints,1324
vireo_oqm,exceptions,18
vireo_oqm,hold_slack_ns,0.004896
vireo_oqm,max_delays_ns,14.8928
vireo_oqm,period_ns,0.8928
vireo_oqm,power_mw,269.415
vireo_oqm,setup_slack_ns,0.004594
vireo_oqm,synth_cells,59326
vireo_oqm,timed_endpoints,47108
vireo_oqm,wire_length_um,1.2045e+06
