# Hand-off views of dharwad_dfr

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set view $::env(VIEW)
set start [clock milliseconds]

# Read the kit's cell abstracts
foreach lef $lef_files { read_lef $lef }

# Write one mode's constraints with every value resolved
# Each port budget counts from the register nearest the mean clock arrival, which the sign-off helper
# sourced by the constraints picks. One file serves both corners, so both are loaded and the helper
# picks the register nearest the mean at both. The wires are read first, as sign-off reads them, and
# the Liberty is the one that sign-off times with.
if {$view eq "sdc"} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::env(LIBERTY_[string toupper $corner]) { read_liberty -corner $corner $lib }
  }
  read_db $::env(PREVIOUS_ODB)
  foreach corner {ss ff} { read_spef -corner $corner $::env(VIEW_SPEF) }

  # Note every setting as the mode's files make it, for the hand-off check to hold the written file to
  source [file join [file dirname [info script]] .. scripts constraint_atoms.tcl]
  set atoms {}
  foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} { continue }
    rename ::$command ::timer_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::atoms {*}[constraint_atoms COMMAND $args]
      uplevel 1 [list ::timer_COMMAND {*}$args]
    }]
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set channel [open $::env(ATOMS_FILE) w]
  puts $channel [join [lsort -unique $atoms] \n]
  close $channel

  write_sdc -no_timestamp -digits 3 $::env(VIEW_FILE)
  puts [format "views: %s constraints written in %.1f s, %d settings" $::env(MODE) \
    [expr {([clock milliseconds] - $start) / 1000.0}] [llength [lsort -unique $atoms]]]
  exit 0
}

# Read the kit views of one corner only
# With both corners loaded, the fast model took its minimum periods from the slow corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib [expr {$corner eq "ff" ? $fast_lib_files : $slow_lib_files}] { read_liberty $lib }
read_db $::env(PREVIOUS_ODB)

# Write the abstract: pins, every used layer blocked over the die, and the M9 straps as supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  puts [format "views: abstract written in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit 0
}

# Read the mode's constraints behind the built tree, then the routed wires
# The constraints come without set_driving_cell, because the model would count the driver of each
# clock port into every arc of that clock.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Note the register that each clock's port budgets count from
# The sign-off helper that the constraints source picks the register nearest the mean arrival, and asked
# again here, before the wires are read, it names the same one.
set references {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] == 4} { dict set references $clock [lindex $words end] }
}
read_spef $::env(FINAL_SPEF)

# Stop on endpoints that no clock or constraint reaches
set constraint_report $::env(REPORT_DIR)/${mode}_${corner}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $constraint_report
set channel [open $constraint_report]
set findings [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(\[INFO |\s*$)}]
close $channel
if {[llength $findings] > 0} {
  error "views: $mode $corner has endpoints without constraints or clocks, listed in $constraint_report"
}
puts [format "views: %s %s worst setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the arrival at each reference register and the worst slack of each port group, to check the model by
# A launch takes the late arrival of the reference and a capture the early one.
proc worst_port_slack {delay side ports} {
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
  return [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
}
set channel [open $::env(REPORT_DIR)/${mode}_${corner}_ports.tsv w]
dict for {clock reference} $references {
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp [string map [list CLOCK $clock] {\(CLOCK \^\) r (\S+):(\S+)}] $text -> early late]} { continue }
  puts $channel [join [list arrival $clock $early $late [get_full_name $reference]] \t]
}
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  dict set groups [regsub {\[\d+\]$} $name {}] [list $side [expr {$name ne [regsub {\[\d+\]$} $name {}]}]]
}
dict for {group properties} $groups {
  lassign $properties side is_bus
  set ports [get_ports [expr {$is_bus ? "$group\\\[*\\\]" : $group}]]
  puts $channel [join [list slack $group [worst_port_slack max $side $ports] [worst_port_slack min $side $ports]] \t]
}
close $channel

# Stop where a path to an output passes through an SRAM
# The model writer leaves the derates out of the clock-to-output arcs, though it keeps them in the checks,
# so make scales those arcs afterwards by the design-wide factors. They fall short of the SRAM's own 10%.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == output"]
if {[llength $sram_outputs] == 0} { error "views: no $sram_master outputs to trace" }
if {[llength [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay min_max -group_path_count 1]] > 0} {
  error "views: $mode $corner has a path from an SRAM output to a port, which the derated model would time short"
}

# Write the timing model of this mode and corner
write_timing_model -library_name dharwad_dfr_${mode}_$corner -cell_name $design_top $::env(VIEW_FILE)
puts [format "views: %s %s model written in %.1f s" $mode $corner [expr {([clock milliseconds] - $start) / 1000.0}]]
