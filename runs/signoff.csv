name,figure,value
pdcch_decoder,bench_decode_cycles,1624
pdcch_decoder,bench_slot_cycles,14491
pdcch_decoder,cell_area_um2,5155.9
pdcch_decoder,core_area_um2,174155
pdcch_decoder,die_area_um2,176034
pdcch_decoder,excepted_endpoints,8
pdcch_decoder,exceptions,5
pdcch_decoder,hold_slack_ns,0.008515
pdcch_decoder,max_delays_ns,1
pdcch_decoder,period_ns,1.01725
pdcch_decoder,power_mw,184.622
pdcch_decoder,setup_slack_ns,0.007276
pdcch_decoder,synth_cells,30070
pdcch_decoder,timed_endpoints,27784
pdcch_decoder,wire_length_um,387154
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
