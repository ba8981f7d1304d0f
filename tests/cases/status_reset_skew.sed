# Bring status_reset_n to bit 2 of the STATE synchronizer 50 ps after bits 1 and 0

# Split the synchronizer by its reset
/^  dfr_sync #(\.WIDTH(3)) u_state_sync (/,/^  );/c\
  logic status_reset_late_n = 1'b0;\
\
  always @(status_reset_n) begin\
    status_reset_late_n <= #50ps status_reset_n;\
  end\
\
  dfr_sync #(.WIDTH(1)) u_state_sync_high (\
    .clk      (clk),\
    .reset_n  (status_reset_late_n),\
    .async_in (state_ring[2]),\
    .sync_out (state_ring_seen[2])\
  );\
\
  dfr_sync #(.WIDTH(2)) u_state_sync (\
    .clk      (clk),\
    .reset_n  (status_reset_n),\
    .async_in (state_ring[1:0]),\
    .sync_out (state_ring_seen[1:0])\
  );
