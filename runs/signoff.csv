name,figure,value
dharwad_dfr,bench_fec_gap_cycles,0
dharwad_dfr,bench_fec_words,2900
dharwad_dfr,cell_area_um2,6434.18
dharwad_dfr,core_area_um2,13996.8
dharwad_dfr,die_area_um2,14517
dharwad_dfr,excepted_endpoints,1320
dharwad_dfr,exceptions,40
dharwad_dfr,hold_slack_ns,0.006492
dharwad_dfr,max_delays_ns,18.084
dharwad_dfr,period_ns,0.94118
dharwad_dfr,power_mw,96.2772
dharwad_dfr,setup_slack_ns,0.095069
dharwad_dfr,synth_cells,31710
dharwad_dfr,timed_endpoints,56541
dharwad_dfr,wire_length_um,354504
dharwad_dfr_fast,bench_fec_gap_cycles,0
dharwad_dfr_fast,bench_fec_words,2760
dharwad_dfr_fast,cell_area_um2,6434.18
dharwad_dfr_fast,core_area_um2,13996.8
dharwad_dfr_fast,die_area_um2,14517
dharwad_dfr_fast,excepted_endpoints,1320
dharwad_dfr_fast,exceptions,40
dharwad_dfr_fast,hold_slack_ns,0.006492
dharwad_dfr_fast,max_delays_ns,17.9985
dharwad_dfr_fast,period_ns,0.855615
dharwad_dfr_fast,power_mw,102.902
dharwad_dfr_fast,setup_slack_ns,0.04633
dharwad_dfr_fast,synth_cells,31710
dharwad_dfr_fast,timed_endpoints,56541
dharwad_dfr_fast,wire_length_um,354504
