# Speed grade

# One netlist and one layout serve two grades of mode A. The grade is a variable
# of the sign-off mode (DFR_GRADE, as a Tcl or an environment variable), and the
# standard grade is taken when it is not set.
#   standard  clk_a and clk_rx in mode A at 1,062.5 MHz, clk_fec nominally 49/50 of it
#   fast      clk_a and clk_rx in mode A at 1,168.75 MHz, 10% faster, clk_fec 49/50 of it
# PLL A runs at the grade's rate in mode B too, so clk_a takes the grade's period
# in both functional modes. Mode B's own clocks and scan shift do not depend on
# the grade.
if {[info exists ::DFR_GRADE]} {
  set grade $::DFR_GRADE
} elseif {[info exists ::env(DFR_GRADE)]} {
  set grade $::env(DFR_GRADE)
} else {
  set grade standard
}

# Periods in ps, setup uncertainties at 3% of each period rounded up to 0.1 ps,
# and the east output budget at half the nominal clk_fec period of mode A
switch -- $grade {
  standard {
    set a_period 941.18
    set a_uncertainty 28.3
    set fec_nominal_a 960.38
    set fec_uncertainty_a 28.9
    set fec_budget_a [expr {0.5 * $fec_nominal_a}]
  }
  fast {
    # 1e6 / 1168.75 = 855.615 ps; 49/50 of 1,168.75 MHz is 1,145.375 MHz, 873.077 ps.
    # The east budget is rounded up to 0.1 ps (436.54 to 436.6 ps), as the grade's
    # limits state it.
    set a_period 855.615
    set a_uncertainty 25.7
    set fec_nominal_a 873.077
    set fec_uncertainty_a 26.2
    set fec_budget_a 436.6
  }
  default {
    error "constraints: unknown speed grade '$grade' (standard or fast)"
  }
}

# Mode B's own clocks, 875 MHz and its clk_fec at 49/50, in every grade
set b_period 1142.86
set b_uncertainty 34.3
set fec_nominal_b 1166.18
set fec_uncertainty_b 35.0
set fec_budget_b [expr {0.5 * $fec_nominal_b}]
puts "constraints: speed grade $grade, clk_a $a_period ps"
