# Release 1.5's second form of the STATE crossing: the pclk copy shown without the hold of status_reset_n
s/^  assign state_status = status_reset_n ? ring_state(state_ring_seen) : 2'd0;/  assign state_status = ring_state(state_ring_seen);/
