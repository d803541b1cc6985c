name,figure,value
pdcch_part,bench_decode_cycles,18296
pdcch_part,bench_mbist_cycles,9101
pdcch_part,cell_area_um2,8055.01
pdcch_part,core_area_um2,19953.2
pdcch_part,die_area_um2,20580.8
pdcch_part,excepted_endpoints,0
pdcch_part,exceptions,8
pdcch_part,hold_slack_ns,0.009404
pdcch_part,period_ns,1
pdcch_part,power_mw,74.4386
pdcch_part,setup_slack_ns,0.029839
pdcch_part,synth_cells,45571
pdcch_part,timed_endpoints,79920
pdcch_part,wire_length_um,343431
pdcch_top,bench_decode_cycles,18296
pdcch_top,bench_mbist_cycles,9101
pdcch_top,cell_area_um2,5323.38
pdcch_top,core_area_um2,222188
pdcch_top,die_area_um2,224419
pdcch_top,excepted_endpoints,1416
pdcch_top,exceptions,49
pdcch_top,hold_slack_ns,0.009235
pdcch_top,max_delays_ns,1
pdcch_top,period_ns,1
pdcch_top,power_mw,604.447
pdcch_top,setup_slack_ns,0.058096
pdcch_top,synth_cells,18914
pdcch_top,timed_endpoints,72892
pdcch_top,wire_length_um,631348
