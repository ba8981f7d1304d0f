# Worst slack of dharwad_dfr at sign-off, in ps, written by 'make handoff-sdc-figures'
# run: G-3, signoff run signoff/dharwad_dfr_eco.toml --only slack on the release 1.5 layout
# grade: standard
# configuration: dharwad_dfr_eco
mode	corner	setup	hold	output_setup	output_hold
func_a	ss	106.359	23.782	203.120	88.653
func_a	ff	289.386	7.165	322.580	42.181
func_b	ss	221.367	23.782	313.750	88.653
func_b	ff	404.395	7.165	415.260	42.181
shift	ss	4534.976	23.782	5365.200	87.459
shift	ff	4611.361	7.165	5524.800	43.307
