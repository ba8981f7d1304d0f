# Functional port budgets

# Count budgets from the mean clock arrival at the port registers
# Before the clock tree is built, at_mean_arrival gives the clock alone.
source /opt/signoff/sdc.tcl

# Budget the carrier recovery inputs, west edge
set outside [at_mean_arrival clk_rx]
set rx_inputs [get_ports {rx_data* rx_valid}]
set_input_delay {*}$outside -max [expr {0.45 * $rx_period}] $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs

# Budget the estimator ports, north edge
set estimator_inputs [get_ports {est_pilot_ready est_train_ready}]
set estimator_outputs [get_ports {est_pilot_valid est_pilot_data* est_pilot_pair est_pilot_index* est_train_valid est_train_first est_train_data*}]
set_input_delay {*}$outside -max [expr {0.40 * $rx_period}] $estimator_inputs
set_input_delay {*}$outside -min 0 $estimator_inputs
set_output_delay {*}$outside -max [expr {0.40 * $rx_period}] $estimator_outputs
set_output_delay {*}$outside -min 0 $estimator_outputs

# Budget the FEC decoder outputs, east edge
# The output delay is half the nominal clk_fec period (fec_budget, from the
# grade), which is longer than the period that clk_fec is timed at.
set outside [at_mean_arrival clk_fec]
set fec_outputs [get_ports {fec_data* fec_valid}]
set_output_delay {*}$outside -max $fec_budget $fec_outputs
set_output_delay {*}$outside -min 0 $fec_outputs

# Budget the APB ports, south edge
# The block reads neither apb_paddr[1:0] nor apb_pprot, so they get no budget.
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
foreach bit {2 3 4 5 6 7 8 9 10 11} { lappend apb_inputs [get_ports "apb_paddr\[$bit\]"] }
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Bound the resets and the rate select
# These inputs change with no relation to any clock, and each is released or
# sampled through a two-stage synchronizer. Bound each to one period of the
# fastest clock that samples it, and cut hold. The zero input delays only give
# the paths a launch clock, so that their endpoints count as constrained, and
# the bounds replace the checks against that clock. rst_rx_n and rate_sel take
# the source clock of clk_rx, whose edge at its port has no latency.
set_input_delay 0 -clock $rx_source [get_ports {rst_rx_n rate_sel}]
set_input_delay 0 -clock clk_fec [get_ports rst_fec_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency $rx_period -from [get_ports {rst_rx_n rst_fec_n}]
set_false_path -hold -from [get_ports {rst_rx_n rst_fec_n}]
set_max_delay -ignore_clock_latency $a_period -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound the scan outputs
# The chains end on functional registers, so scan_out toggles in operation, but
# nothing outside reads it then. One clk_rx period bounds it, and hold is cut.
set_max_delay -ignore_clock_latency $rx_period -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
