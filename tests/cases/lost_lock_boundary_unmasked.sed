# A failing case of the misses run: the boundary flag of the word at extraction is no
# longer masked in the rebase cycle (rtl/dfr_position.sv). A lock lost to moved training
# then admits one training sequence too many while the training port is stalled.
s/^  assign word_boundary = boundary_held \&\& !rebase;$/  assign word_boundary = boundary_held;/
