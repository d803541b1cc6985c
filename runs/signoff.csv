name,figure,value
pdcch_part,bench_decode_cycles,18296
pdcch_part,bench_mbist_cycles,9101
pdcch_part,cell_area_um2,7843.56
pdcch_part,core_area_um2,19953.2
pdcch_part,die_area_um2,20580.8
pdcch_part,excepted_endpoints,0
pdcch_part,exceptions,8
pdcch_part,hold_slack_ns,0.00791
pdcch_part,period_ns,1
pdcch_part,power_mw,74.4632
pdcch_part,setup_slack_ns,0.026809
pdcch_part,synth_cells,45571
pdcch_part,timed_endpoints,79920
pdcch_part,wire_length_um,340001
pdcch_top,bench_decode_cycles,18296
pdcch_top,bench_mbist_cycles,9101
pdcch_top,cell_area_um2,4900.43
pdcch_top,core_area_um2,222188
pdcch_top,die_area_um2,224419
pdcch_top,excepted_endpoints,1376
pdcch_top,exceptions,49
pdcch_top,hold_slack_ns,0.007979
pdcch_top,max_delays_ns,1
pdcch_top,period_ns,1
pdcch_top,power_mw,604.73
pdcch_top,setup_slack_ns,0.111073
pdcch_top,synth_cells,18905
pdcch_top,timed_endpoints,72840
pdcch_top,wire_length_um,619333
pdcch_top_patch,bench_decode_cycles,18296
pdcch_top_patch,bench_mbist_cycles,9101
pdcch_top_patch,cell_area_um2,4914.04
pdcch_top_patch,core_area_um2,222188
pdcch_top_patch,die_area_um2,224419
pdcch_top_patch,excepted_endpoints,1384
pdcch_top_patch,exceptions,49
pdcch_top_patch,hold_slack_ns,0.007979
pdcch_top_patch,max_delays_ns,1
pdcch_top_patch,period_ns,1
pdcch_top_patch,power_mw,604.735
pdcch_top_patch,setup_slack_ns,0.057168
pdcch_top_patch,synth_cells,18911
pdcch_top_patch,timed_endpoints,72872
pdcch_top_patch,wire_length_um,623426
