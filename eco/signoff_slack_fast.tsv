# Worst slack of dharwad_dfr at sign-off, in ps, written by 'make handoff-sdc-figures'
# run: G-3, signoff run signoff/dharwad_dfr_eco_fast.toml --only crossings,slack,frozen on the release 1.5 layout
# grade: fast
# configuration: dharwad_dfr_eco_fast
mode	corner	setup	hold	output_setup	output_hold
func_a	ss	43.481	23.782	154.380	88.653
func_a	ff	240.647	7.165	283.300	42.181
func_b	ss	221.367	23.782	313.750	88.653
func_b	ff	365.630	7.165	415.260	42.181
shift	ss	4534.976	23.782	5365.200	87.459
shift	ff	4611.361	7.165	5524.800	43.307
