# Leave apb_pslverr high while presetn is asserted, as release 1.3.1 did (release 1.4's rtl/dfr_apb_regs.sv)
s/^  assign apb_pslverr = error & reset_n;$/  assign apb_pslverr = error;/
