name,figure,value
dharwad_dfr,bench_fec_gap_cycles,0
dharwad_dfr,bench_fec_words,2875
dharwad_dfr,cell_area_um2,6434.18
dharwad_dfr,core_area_um2,13996.8
dharwad_dfr,die_area_um2,14517
dharwad_dfr,excepted_endpoints,1320
dharwad_dfr,exceptions,40
dharwad_dfr,hold_slack_ns,0.006492
dharwad_dfr,max_delays_ns,18.084
dharwad_dfr,period_ns,0.94118
dharwad_dfr,power_mw,95.8249
dharwad_dfr,setup_slack_ns,0.095069
dharwad_dfr,synth_cells,31710
dharwad_dfr,timed_endpoints,56541
dharwad_dfr,wire_length_um,354504
dharwad_dfr_eco,bench_fec_gap_cycles,0
dharwad_dfr_eco,bench_fec_words,2800
dharwad_dfr_eco,cell_area_um2,6347.81
dharwad_dfr_eco,core_area_um2,13996.8
dharwad_dfr_eco,die_area_um2,14517
dharwad_dfr_eco,excepted_endpoints,1340
dharwad_dfr_eco,exceptions,40
dharwad_dfr_eco,hold_slack_ns,0.007165
dharwad_dfr_eco,max_delays_ns,18.084
dharwad_dfr_eco,period_ns,0.94118
dharwad_dfr_eco,power_mw,95.7567
dharwad_dfr_eco,setup_slack_ns,0.106359
dharwad_dfr_eco,synth_cells,31855
dharwad_dfr_eco,timed_endpoints,56592
dharwad_dfr_eco,wire_length_um,362758
dharwad_dfr_eco_fast,bench_fec_gap_cycles,0
dharwad_dfr_eco_fast,bench_fec_words,2642
dharwad_dfr_eco_fast,cell_area_um2,6347.81
dharwad_dfr_eco_fast,core_area_um2,13996.8
dharwad_dfr_eco_fast,die_area_um2,14517
dharwad_dfr_eco_fast,excepted_endpoints,1340
dharwad_dfr_eco_fast,exceptions,40
dharwad_dfr_eco_fast,hold_slack_ns,0.007165
dharwad_dfr_eco_fast,max_delays_ns,17.9985
dharwad_dfr_eco_fast,period_ns,0.855615
dharwad_dfr_eco_fast,power_mw,102.352
dharwad_dfr_eco_fast,setup_slack_ns,0.043481
dharwad_dfr_eco_fast,synth_cells,31855
dharwad_dfr_eco_fast,timed_endpoints,56547
dharwad_dfr_eco_fast,wire_length_um,362758
dharwad_dfr_fast,bench_fec_gap_cycles,0
dharwad_dfr_fast,bench_fec_words,2736
dharwad_dfr_fast,cell_area_um2,6434.18
dharwad_dfr_fast,core_area_um2,13996.8
dharwad_dfr_fast,die_area_um2,14517
dharwad_dfr_fast,excepted_endpoints,1320
dharwad_dfr_fast,exceptions,40
dharwad_dfr_fast,hold_slack_ns,0.006492
dharwad_dfr_fast,max_delays_ns,17.9985
dharwad_dfr_fast,period_ns,0.855615
dharwad_dfr_fast,power_mw,102.326
dharwad_dfr_fast,setup_slack_ns,0.04633
dharwad_dfr_fast,synth_cells,31710
dharwad_dfr_fast,timed_endpoints,56541
dharwad_dfr_fast,wire_length_um,354504
