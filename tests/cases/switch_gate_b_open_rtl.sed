# Hold the clk_b gate of the clock switch open through its test enable
/u_gate_b (/,/);/ s/\.test_enable (1'b0)/.test_enable (1'b1)/
