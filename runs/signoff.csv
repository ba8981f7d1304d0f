name,figure,value
dharwad_dfr,bench_fec_gap_cycles,0
dharwad_dfr,bench_fec_words,2900
dharwad_dfr,cell_area_um2,6289.67
dharwad_dfr,core_area_um2,13996.8
dharwad_dfr,die_area_um2,14517
dharwad_dfr,excepted_endpoints,1314
dharwad_dfr,exceptions,40
dharwad_dfr,hold_slack_ns,0.00747
dharwad_dfr,max_delays_ns,18.084
dharwad_dfr,period_ns,0.94118
dharwad_dfr,power_mw,95.5211
dharwad_dfr,setup_slack_ns,0.045688
dharwad_dfr,synth_cells,31635
dharwad_dfr,timed_endpoints,56522
dharwad_dfr,wire_length_um,352371
dharwad_dfr_eco,bench_fec_gap_cycles,0
dharwad_dfr_eco,bench_fec_words,2900
dharwad_dfr_eco,cell_area_um2,6294.8
dharwad_dfr_eco,core_area_um2,13996.8
dharwad_dfr_eco,die_area_um2,14517
dharwad_dfr_eco,excepted_endpoints,1318
dharwad_dfr_eco,exceptions,40
dharwad_dfr_eco,hold_slack_ns,0.007193
dharwad_dfr_eco,max_delays_ns,18.084
dharwad_dfr_eco,period_ns,0.94118
dharwad_dfr_eco,power_mw,95.5301
dharwad_dfr_eco,setup_slack_ns,0.045536
dharwad_dfr_eco,synth_cells,31642
dharwad_dfr_eco,timed_endpoints,56534
dharwad_dfr_eco,wire_length_um,354038
