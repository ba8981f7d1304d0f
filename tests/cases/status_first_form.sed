# Release 1.5's first form of the STATE crossing: the code cleared at the first clk_rx edge of the domain's
# reset, and its pclk copy cleared by presetn alone and shown as it is

# Clear the code at once
s/^    if (!ring_reset_n) begin/    if (!reset_rx_n) begin/

# Clear the copy with presetn
/^  dfr_sync #(\.WIDTH(3)) u_state_sync (/,/^  );/ s/\.reset_n  (status_reset_n),/.reset_n  (reset_n),/

# Show the copy without the hold
s/^  assign state_status = status_reset_n ? ring_state(state_ring_seen) : 2'd0;/  assign state_status = ring_state(state_ring_seen);/
