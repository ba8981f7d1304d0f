# Give the buffer write register a second stage, so that every SRAM write comes one clk_rx edge later

# Feed the SRAMs from the second stage
s/^\(    \.write_enable  (\)write_valid)/\1sram_valid)/
s/^\(    \.write_address (\)write_address)/\1sram_address)/
s/^\(    \.write_data    (\)write_data\[/\1sram_data[/

# Add the stage in front of the SRAM array
/^  \/\/ SRAM array/i\
  logic         sram_valid;\
  logic [5:0]   sram_address;\
  logic [511:0] sram_data;\
\
  always_ff @(posedge clk_rx) begin\
    if (!reset_rx_n) begin\
      sram_valid <= 1'b0;\
    end else begin\
      sram_valid <= write_valid;\
    end\
    sram_address <= write_address;\
    sram_data    <= write_data;\
  end\

