# Mode A constraints

set here [file dirname [info script]]

# Take the speed grade's periods
source $here/grade.tcl

# Define the source clocks
create_clock -name clk_a -period $a_period [get_ports clk_a]
create_clock -name clk_b -period $b_period [get_ports clk_b]
create_clock -name pclk -period 10000 [get_ports pclk]

# Define clk_rx at the switch output, at the rate of clk_a
# The clock defined on the OR3 output stops clk_b at that pin, so only the
# branch through u_gate_a times clk_rx. The switch holds u_gate_b closed here.
set rx_source clk_a
set rx_period $a_period
create_generated_clock -name clk_rx -source [get_ports $rx_source] -master_clock $rx_source -divide_by 1 [get_pins u_clock_switch.u_or/Y]

# Time clk_fec at its shortest period
# Its fractional divider gives one clk_rx period on 48 of every 49 cycles.
create_clock -name clk_fec -period $rx_period [get_ports clk_fec]

# Set uncertainty to 3% of each period, rounded up to 0.1 ps
# clk_fec takes 3% of its nominal period.
set fec_nominal $fec_nominal_a
set fec_budget $fec_budget_a
set_clock_uncertainty -setup $a_uncertainty [get_clocks {clk_a clk_rx}]
set_clock_uncertainty -setup $b_uncertainty [get_clocks clk_b]
set_clock_uncertainty -setup $fec_uncertainty_a [get_clocks clk_fec]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test logic in functional mode
# test_mode at 0 selects the functional clock at every test multiplexer and
# keeps the scan_clk gate of the switch closed.
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped in functional operation.
set_case_analysis 0 [get_ports scan_clk]
# scan_in carries nothing in functional operation, and scan_en deselects it at
# every flop. Holding it keeps its paths to the scan inputs out of timing.
set_case_analysis 0 [get_ports scan_in*]

# Add drivers, port budgets and crossings
source $here/environment.tcl
source $here/ports_func.tcl
source $here/crossings_func.tcl
