name,figure,value
dharwad_dfr,bench_fec_gap_cycles,0
dharwad_dfr,bench_fec_words,2900
dharwad_dfr,cell_area_um2,6351.63
dharwad_dfr,core_area_um2,13996.8
dharwad_dfr,die_area_um2,14517
dharwad_dfr,excepted_endpoints,1318
dharwad_dfr,exceptions,40
dharwad_dfr,hold_slack_ns,0.006795
dharwad_dfr,max_delays_ns,18.084
dharwad_dfr,period_ns,0.94118
dharwad_dfr,power_mw,95.8123
dharwad_dfr,setup_slack_ns,0.058656
dharwad_dfr,synth_cells,31334
dharwad_dfr,timed_endpoints,56540
dharwad_dfr,wire_length_um,338017
