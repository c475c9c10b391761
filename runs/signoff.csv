name,figure,value
lacquer_pmi,bench_layer_update_cycles,21
lacquer_pmi,bench_subband_cycles,5686
lacquer_pmi,bench_traffic_end_ns,43227
lacquer_pmi,bench_traffic_start_ns,335
lacquer_pmi,cell_area_um2,24135.9
lacquer_pmi,core_area_um2,56194.8
lacquer_pmi,die_area_um2,57484.9
lacquer_pmi,excepted_endpoints,380
lacquer_pmi,exceptions,16
lacquer_pmi,hold_slack_ns,1.2e-05
lacquer_pmi,max_delays_ns,1.1111
lacquer_pmi,period_ns,1.1111
lacquer_pmi,power_mw,103.334
lacquer_pmi,setup_slack_ns,0.002116
lacquer_pmi,synth_cells,154621
lacquer_pmi,timed_endpoints,96990
lacquer_pmi,wire_length_um,1.1668e+06
