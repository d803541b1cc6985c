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
