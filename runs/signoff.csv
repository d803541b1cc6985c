name,figure,value
pdcch_part,bench_decode_cycles,18296
pdcch_part,bench_mbist_cycles,9101
pdcch_part,cell_area_um2,8112.08
pdcch_part,core_area_um2,19953.2
pdcch_part,die_area_um2,20580.8
pdcch_part,excepted_endpoints,0
pdcch_part,exceptions,8
pdcch_part,hold_slack_ns,0.007476
pdcch_part,period_ns,1
pdcch_part,power_mw,47.5488
pdcch_part,setup_slack_ns,0.028345
pdcch_part,synth_cells,46142
pdcch_part,timed_endpoints,79984
pdcch_part,wire_length_um,338111
pdcch_top,bench_decode_cycles,18296
pdcch_top,bench_mbist_cycles,9101
pdcch_top,cell_area_um2,5428.21
pdcch_top,core_area_um2,222188
pdcch_top,die_area_um2,224419
pdcch_top,excepted_endpoints,1416
pdcch_top,exceptions,49
pdcch_top,hold_slack_ns,0.009566
pdcch_top,max_delays_ns,1
pdcch_top,period_ns,1
pdcch_top,power_mw,389.966
pdcch_top,setup_slack_ns,0.058041
pdcch_top,synth_cells,19120
pdcch_top,timed_endpoints,73688
pdcch_top,wire_length_um,631803
