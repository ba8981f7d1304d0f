# Layout constraints

set here [file dirname [info script]]

# Take the speed grade's periods
source $here/grade.tcl

# Define the source clocks, scan_clk included
create_clock -name clk_a -period $a_period [get_ports clk_a]
create_clock -name clk_b -period $b_period [get_ports clk_b]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Define clk_rx at the switch output, at the rate of clk_a
# The clock defined on the OR3 output stops clk_b and scan_clk at that pin, so
# only the branch through u_gate_a times clk_rx. A second clock on this pin
# would stop the tree builder.
set rx_source clk_a
set rx_period $a_period
create_generated_clock -name clk_rx -source [get_ports $rx_source] -master_clock $rx_source -divide_by 1 [get_pins u_clock_switch.u_or/Y]

# Time clk_fec at its shortest period
create_clock -name clk_fec -period $rx_period [get_ports clk_fec]

# Set uncertainty as in mode A
set fec_nominal $fec_nominal_a
set fec_budget $fec_budget_a
set_clock_uncertainty -setup $a_uncertainty [get_clocks {clk_a clk_rx}]
set_clock_uncertainty -setup $b_uncertainty [get_clocks clk_b]
set_clock_uncertainty -setup $fec_uncertainty_a [get_clocks clk_fec]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# Separate scan_clk from the functional clocks at the test multiplexers
# test_mode selects either scan_clk or the functional clock at u_root_a,
# u_root_b, u_root_fec and u_root_pclk, so the two never clock a register
# together.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_a clk_b clk_fec pclk}]

# Add drivers, port budgets and crossings as in mode A
source $here/environment.tcl
source $here/ports_func.tcl
source $here/crossings_func.tcl

# Bound the paths between clk_rx and the scan_clk registers
# scan_clk reaches the clk_rx registers only through the switch, whose output
# carries clk_rx here. Chain links and functional paths between the clk_rx
# registers and the others therefore cross unrelated clocks, and are bounded
# like the other crossings.
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks scan_clk] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_rx]
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks clk_rx] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks scan_clk]

# Bound the test inputs and scan ports
# Sign-off holds test_mode and scan_en by case analysis, at 0 in the functional
# modes and at 1 in shift, and times the scan ports in shift only. Here they
# stay free so that the scan inputs of the flops and both clocks at each
# multiplexer are timed. Bound them to the 6 ns that the shift port budget
# leaves of the scan_clk period, and cut hold. The zero input delay only gives
# the paths a launch clock, so that their endpoints count as constrained.
set_input_delay 0 -clock scan_clk [get_ports {test_mode scan_en scan_in*}]
set_max_delay -ignore_clock_latency 6000 -from [get_ports {test_mode scan_en scan_in*}]
set_false_path -hold -from [get_ports {test_mode scan_en scan_in*}]
set_max_delay -ignore_clock_latency 6000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
