name,figure,value
pdcch_decoder,bench_decode_cycles,1624
pdcch_decoder,bench_slot_cycles,14491
pdcch_decoder,cell_area_um2,5113.67
pdcch_decoder,core_area_um2,178623
pdcch_decoder,die_area_um2,180591
pdcch_decoder,excepted_endpoints,8
pdcch_decoder,exceptions,5
pdcch_decoder,hold_slack_ns,0.004952
pdcch_decoder,max_delays_ns,1
pdcch_decoder,period_ns,1.01725
pdcch_decoder,power_mw,395.459
pdcch_decoder,setup_slack_ns,0.008294
pdcch_decoder,synth_cells,29943
pdcch_decoder,timed_endpoints,27808
pdcch_decoder,wire_length_um,387991
polar_engine,bench_decode_cycles,1624
polar_engine,bench_slot_cycles,14491
polar_engine,cell_area_um2,7026.95
polar_engine,core_area_um2,15564
polar_engine,die_area_um2,16143
polar_engine,excepted_endpoints,0
polar_engine,exceptions,2
polar_engine,hold_slack_ns,0.006819
polar_engine,period_ns,1.01725
polar_engine,power_mw,22.0322
polar_engine,setup_slack_ns,0.015275
polar_engine,synth_cells,49114
polar_engine,timed_endpoints,32768
polar_engine,wire_length_um,294905
