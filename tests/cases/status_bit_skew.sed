# Bring bit 2 of the Johnson code to its pclk synchronizer 600 ps after bits 1 and 0

# Delay the bit
/^  dfr_sync #(\.WIDTH(3)) u_state_sync (/i\
  logic ring_late = 1'b0;\
\
  always @(state_ring[2]) begin\
    ring_late <= #600ps state_ring[2];\
  end\

# Feed the synchronizer from the late copy
s/^    \.async_in (state_ring),/    .async_in ({ring_late, state_ring[1:0]}),/
