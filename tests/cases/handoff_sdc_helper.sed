# Hand-off constraints that still lean on the sign-off helper

# Source the helper at the top, as the project's constraints do
1i\
source /opt/signoff/sdc.tcl

# Let the helper name the clock and reference register of the first clk_rx budget
0,/-clock \[get_clocks {clk_rx}\] \(-m[axin]*\) -add_delay -reference_pin \[get_pins {[^}]*}\]/s//{*}[at_mean_arrival clk_rx] \1 -add_delay/
