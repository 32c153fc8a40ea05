name,figure,value
oqm_bank,bench_cycles_per_packet,1.991
oqm_bank,bench_release_latency_cycles,9
oqm_bank,bench_switches_per_packet,2.103
oqm_bank,cell_area_um2,11955.6
oqm_bank,core_area_um2,18816.4
oqm_bank,die_area_um2,26244
oqm_bank,excepted_endpoints,0
oqm_bank,exceptions,2
oqm_bank,hold_slack_ns,0.007145
oqm_bank,period_ns,0.8928
oqm_bank,power_mw,49.6451
oqm_bank,setup_slack_ns,0.034714
oqm_bank,synth_cells,71654
oqm_bank,timed_endpoints,64226
oqm_bank,wire_length_um,677462
