name,figure,value
oqm_bank,bench_cycles_per_packet,1.983
oqm_bank,bench_release_latency_cycles,12
oqm_bank,bench_switches_per_packet,2.103
oqm_bank,cell_area_um2,11955.6
oqm_bank,core_area_um2,18816.4
oqm_bank,die_area_um2,26244
oqm_bank,excepted_endpoints,0
oqm_bank,exceptions,2
oqm_bank,hold_slack_ns,0.007145
oqm_bank,period_ns,0.8928
oqm_bank,power_mw,49.6264
oqm_bank,setup_slack_ns,0.034714
oqm_bank,synth_cells,71654
oqm_bank,timed_endpoints,64226
oqm_bank,wire_length_um,677462
vireo_oqm,bench_cycles_per_packet,1.983
vireo_oqm,bench_release_latency_cycles,12
vireo_oqm,bench_switches_per_packet,2.103
vireo_oqm,cell_area_um2,11012
vireo_oqm,core_area_um2,196150
vireo_oqm,die_area_um2,198120
vireo_oqm,excepted_endpoints,1324
vireo_oqm,exceptions,18
vireo_oqm,hold_slack_ns,0.010218
vireo_oqm,max_delays_ns,14.8928
vireo_oqm,period_ns,0.8928
vireo_oqm,power_mw,269.454
vireo_oqm,setup_slack_ns,0.004625
vireo_oqm,synth_cells,59141
vireo_oqm,timed_endpoints,47108
vireo_oqm,wire_length_um,1.04897e+06
