# Hold apb_pslverr one pclk cycle past the ready cycle of a refused access (release 1.4's rtl/dfr_apb_regs.sv)
s/^  assign apb_pslverr = error & reset_n;$/  logic error_held;\n  always_ff @(posedge clk) error_held <= error;\n  assign apb_pslverr = (error | error_held) \& reset_n;/
