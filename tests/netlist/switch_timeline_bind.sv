// Rate switch timeline in the netlist

// The OR3 output of the clock switch is clk_rx, and state[1] of the lock machine is set only in lock.
// Both netlists keep the register's name, and its scan flop drives only the inverted output.
bind dharwad_dfr switch_timeline u_switch_timeline (
  .rate_sel  (rate_sel),
  .clk_rx    (\u_clock_switch.u_or .Y),
  .locked    (!\u_lock.state[1]$_SDFFE_PP0P_ .QN),
  .fec_valid (fec_valid)
);
