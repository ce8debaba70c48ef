name,figure,value
massasauga_tas,bench_bank_rate_mps,425
massasauga_tas,bench_cycles,30976
massasauga_tas,bench_desc_rate_mps,425
massasauga_tas,cell_area_um2,7258.86
massasauga_tas,core_area_um2,15427
massasauga_tas,die_area_um2,16126.9
massasauga_tas,excepted_endpoints,354
massasauga_tas,exceptions,21
massasauga_tas,hold_slack_ns,0.011103
massasauga_tas,max_delays_ns,19.176
massasauga_tas,period_ns,1.176
massasauga_tas,power_mw,37.5268
massasauga_tas,setup_slack_ns,0.045922
massasauga_tas,synth_cells,39284
massasauga_tas,timed_endpoints,36785
massasauga_tas,wire_length_um,491193
massasauga_tas_1ghz,bench_bank_rate_mps,500
massasauga_tas_1ghz,bench_cycles,34998
massasauga_tas_1ghz,bench_desc_rate_mps,500
massasauga_tas_1ghz,cell_area_um2,7187.09
massasauga_tas_1ghz,core_area_um2,15427
massasauga_tas_1ghz,die_area_um2,16126.9
massasauga_tas_1ghz,excepted_endpoints,356
massasauga_tas_1ghz,exceptions,21
massasauga_tas_1ghz,hold_slack_ns,0.010925
massasauga_tas_1ghz,max_delays_ns,19
massasauga_tas_1ghz,period_ns,1
massasauga_tas_1ghz,power_mw,41.3985
massasauga_tas_1ghz,setup_slack_ns,0.038381
massasauga_tas_1ghz,synth_cells,39359
massasauga_tas_1ghz,timed_endpoints,36799
massasauga_tas_1ghz,wire_length_um,474228
massasauga_tas_1ghz_metal_eco,bench_bank_rate_mps,500
massasauga_tas_1ghz_metal_eco,bench_cycles,49088
massasauga_tas_1ghz_metal_eco,bench_desc_rate_mps,500
massasauga_tas_1ghz_metal_eco,cell_area_um2,7352.2
massasauga_tas_1ghz_metal_eco,core_area_um2,15427
massasauga_tas_1ghz_metal_eco,die_area_um2,16126.9
massasauga_tas_1ghz_metal_eco,excepted_endpoints,356
massasauga_tas_1ghz_metal_eco,exceptions,21
massasauga_tas_1ghz_metal_eco,hold_slack_ns,0.010913
massasauga_tas_1ghz_metal_eco,max_delays_ns,19
massasauga_tas_1ghz_metal_eco,period_ns,1
massasauga_tas_1ghz_metal_eco,power_mw,42.1662
massasauga_tas_1ghz_metal_eco,setup_slack_ns,0.039151
massasauga_tas_1ghz_metal_eco,synth_cells,39218
massasauga_tas_1ghz_metal_eco,timed_endpoints,36799
massasauga_tas_1ghz_metal_eco,wire_length_um,483362
massasauga_tas_1ghz_power,bench_bank_rate_mps,500
massasauga_tas_1ghz_power,bench_cycles,49088
massasauga_tas_1ghz_power,bench_desc_rate_mps,500
massasauga_tas_1ghz_power,cell_area_um2,7368.44
massasauga_tas_1ghz_power,core_area_um2,15427
massasauga_tas_1ghz_power,die_area_um2,16126.9
massasauga_tas_1ghz_power,excepted_endpoints,360
massasauga_tas_1ghz_power,exceptions,21
massasauga_tas_1ghz_power,hold_slack_ns,0.008361
massasauga_tas_1ghz_power,max_delays_ns,19
massasauga_tas_1ghz_power,period_ns,1
massasauga_tas_1ghz_power,power_mw,26.4337
massasauga_tas_1ghz_power,setup_slack_ns,0.02296
massasauga_tas_1ghz_power,synth_cells,39357
massasauga_tas_1ghz_power,timed_endpoints,36819
massasauga_tas_1ghz_power,wire_length_um,498625
massasauga_tas_1ghz_spares,bench_bank_rate_mps,500
massasauga_tas_1ghz_spares,bench_cycles,34998
massasauga_tas_1ghz_spares,bench_desc_rate_mps,500
massasauga_tas_1ghz_spares,cell_area_um2,7352.2
massasauga_tas_1ghz_spares,core_area_um2,15427
massasauga_tas_1ghz_spares,die_area_um2,16126.9
massasauga_tas_1ghz_spares,excepted_endpoints,356
massasauga_tas_1ghz_spares,exceptions,21
massasauga_tas_1ghz_spares,hold_slack_ns,0.010913
massasauga_tas_1ghz_spares,max_delays_ns,19
massasauga_tas_1ghz_spares,period_ns,1
massasauga_tas_1ghz_spares,power_mw,41.5923
massasauga_tas_1ghz_spares,setup_slack_ns,0.039742
massasauga_tas_1ghz_spares,synth_cells,39359
massasauga_tas_1ghz_spares,timed_endpoints,36799
massasauga_tas_1ghz_spares,wire_length_um,482837
massasauga_tas_eco,bench_bank_rate_mps,425
massasauga_tas_eco,bench_cycles,31163
massasauga_tas_eco,bench_desc_rate_mps,425
massasauga_tas_eco,cell_area_um2,7262.72
massasauga_tas_eco,core_area_um2,15427
massasauga_tas_eco,die_area_um2,16126.9
massasauga_tas_eco,excepted_endpoints,356
massasauga_tas_eco,exceptions,21
massasauga_tas_eco,hold_slack_ns,0.010581
massasauga_tas_eco,max_delays_ns,19.176
massasauga_tas_eco,period_ns,1.176
massasauga_tas_eco,power_mw,37.5251
massasauga_tas_eco,setup_slack_ns,0.045894
massasauga_tas_eco,synth_cells,39458
massasauga_tas_eco,timed_endpoints,36799
massasauga_tas_eco,wire_length_um,491714
