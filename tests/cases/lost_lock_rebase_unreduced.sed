# A failing case of the misses run: a rebase target between N and 2N is left unreduced
# (rtl/dfr_position.sv), so a lock lost to moved training frames the first words after the
# rebase one superframe off while the training port is stalled.
/^    end else if (rebase_plain >= length) begin$/{
n
s/^      rebase_target = rebase_plain\[12:0\] - length\[12:0\];$/      rebase_target = rebase_plain[12:0];/
}
