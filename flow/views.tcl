# Hand-off views of dharwad_dfr

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set view $::env(VIEW)
set start [clock milliseconds]

# Read the kit's cell abstracts
foreach lef $lef_files { read_lef $lef }

# Note the reference register of each budgeted clock and the arrival at every register of it, at one corner
# Sign-off reads the constraints with one corner loaded, and the helper that they source picks the register
# nearest the mean clock arrival at that corner. This session does the same in the timer that sign-off uses,
# on the routed DEF and the hand-off parasitics, and writes that register and the early and late arrival of
# each register that the helper could pick. The layout tool's timer differs from it by up to 0.2 ps a
# register, enough to pick another register.
if {$view eq "arrivals"} {
  foreach lib $::env(LIBERTY) { read_liberty $lib }
  read_def $::env(FINAL_DEF)
  read_spef $::env(VIEW_SPEF)

  # Take each clock's reference from the budgets as they are set
  set references {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::timer_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
        set reference [get_full_name [lindex $args $at+1]]
        if {[dict exists $::references $clock] && [dict get $::references $clock] ne $reference} {
          error "views: the budgets on $clock count from more than one register"
        }
        dict set ::references $clock $reference
      }
      uplevel 1 [list ::timer_COMMAND {*}$args]
    }]
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[dict size $references] == 0} { error "views: $::env(MODE) sets no budget against a reference register" }

  # Write the early and late arrival of the rising edge at every register that the helper ranks
  # Macros and clock gates are no sinks of the tree, as for the helper.
  set channel [open $::env(VIEW_FILE) w]
  dict for {clock reference} $references {
    puts $channel [join [list reference $clock $reference] \t]
    set head "($clock ^) r "
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
      puts $channel [join [list arrival $clock [get_full_name $pin] $early $late] \t]
      incr count
    }
    if {$count == 0} { error "views: no register of $clock has an arrival" }
    puts "views: $::env(MODE) $::env(CORNER) $clock references $reference, $count registers"
  }
  close $channel
  exit 0
}

# Write one mode's constraints with every value resolved
# Sign-off picks the reference register of each budget at each corner alone, and the registers that it picks
# at the slow and the fast corner differ. One file serves both corners, so every budget of a clock counts
# from the one register whose early and late arrivals at both corners lie nearest those of sign-off's own
# picks. A register nearest the mean at both corners is not enough, because the port checks take its early
# or its late arrival and not their mean. The budgets then move by that register's mean offset from the
# picks, so that what remains is half the spread of its four offsets. The wires are read first, as sign-off
# reads them, and the Liberty is the one that sign-off times with.
if {$view eq "sdc"} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::env(LIBERTY_[string toupper $corner]) { read_liberty -corner $corner $lib }
  }
  read_db $::env(PREVIOUS_ODB)
  foreach corner {ss ff} { read_spef -corner $corner $::env(VIEW_SPEF) }

  # Rank each clock's registers by their largest distance from sign-off's picks at both corners
  # Ties go to the first name, as in the helper.
  set arrivals {}
  set picks {}
  foreach corner {ss ff} {
    set channel [open $::env(ARRIVALS_[string toupper $corner])]
    foreach line [split [string trim [read $channel]] \n] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        reference { dict set picks [lindex $fields 1] $corner [lindex $fields 2] }
        arrival { dict set arrivals [lindex $fields 1] [lindex $fields 2] $corner [lrange $fields 3 4] }
      }
    }
    close $channel
  }
  set chosen {}
  set offsets {}
  dict for {clock corners} $picks {
    if {[dict size $corners] != 2} { error "views: $clock has a reference at one corner only" }
    set targets [dict map {corner pin} $corners { dict get $arrivals $clock $pin $corner }]
    set ranked {}
    dict for {pin times} [dict get $arrivals $clock] {
      if {[dict size $times] != 2} continue
      set errors {}
      dict for {corner pair} $times {
        foreach time $pair target [dict get $targets $corner] { lappend errors [expr {$time - $target}] }
      }
      set low [tcl::mathfunc::min {*}$errors]
      set high [tcl::mathfunc::max {*}$errors]
      lappend ranked [list [expr {($high - $low) / 2.0}] $pin [expr {($high + $low) / 2.0}]]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance pin offset
    dict set chosen $clock [get_pins $pin]
    dict set offsets $clock $offset
    if {[llength [dict get $chosen $clock]] != 1} { error "views: no single pin is named $pin" }
    puts [format "views: %s budgets on %s count from %s, %+.3f ps from sign-off's %s (ss) and %s (ff) on average, %.3f ps at most after that offset" \
      $::env(MODE) $clock $pin $offset [dict get $corners ss] [dict get $corners ff] $distance]
  }

  # Move a budget by its register's mean offset from sign-off's picks
  # An input's external arrival counts forward from the register, and an output's required time back.
  proc shift_budget {command clock arguments} {
    set offset [dict get $::offsets $clock]
    set valued {-clock -reference_pin}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in $valued} { incr index; continue }
      if {[string is double -strict $word]} {
        set moved [expr {$command eq "set_input_delay" ? $word - $offset : $word + $offset}]
        return [lreplace $arguments $index $index [format %.4f $moved]]
      }
    }
    error "views: $command on $clock gives no delay"
  }

  # Note every setting as the mode's files make it, for the hand-off check to hold the written file to
  # Each budget's reference register is replaced by its clock's chosen one before the timer takes it.
  source [file join [file dirname [info script]] .. scripts constraint_atoms.tcl]
  set atoms {}
  foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} { continue }
    rename ::$command ::timer_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
        if {![dict exists $::chosen $clock]} { error "views: no reference register was chosen for $clock" }
        lset args $at+1 [dict get $::chosen $clock]
        set args [shift_budget COMMAND $clock $args]
      }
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

  # Write each clock's offset, which the model check takes out of the budgets again
  set channel [open [file rootname $::env(VIEW_FILE)]_offsets.tsv w]
  dict for {clock offset} $offsets { puts $channel [format "%s\t%.4f" $clock $offset] }
  close $channel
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
