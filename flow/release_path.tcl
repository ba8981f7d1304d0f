# Slack of the training release path in each mode at the slow corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage $::env(STAGE)
set modes {func_a func_b shift}

# Read the block and the constraints of every mode
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files { read_liberty $lib }
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built [expr {$::env(CLOCKS_BUILT) eq "1"}]
foreach mode $modes {
  read_sdc -mode $mode [file join [file dirname [info script]] .. constraints $mode.sdc]
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $slow_lib_files
  if {$::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Take the wires as the stage has them
time_with_wires
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics -placement
}

# Report the worst path from the truncated flags to the beat slots
set from_pattern [expr {[info exists ::env(PATH_FROM)] ? $::env(PATH_FROM) : "u_train_fifo.truncated*"}]
set starts [get_cells -quiet $from_pattern]
set ends [get_cells -quiet {u_train_fifo.g_slot*}]
if {[llength $starts] != 2 || [llength $ends] == 0} {
  error "release path: [llength $starts] truncated flags and [llength $ends] slot cells found"
}
set report [open $::env(REPORT_FILE) w]
foreach mode $modes {
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -scene $mode]
  if {[llength $paths] == 0} {
    error "release path: no path in $mode"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set points [llength [$path points]]
  puts $report [format "release_path %s %s slow slack %.1f ps, %s to %s, %d points" $stage $mode $slack \
    [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]] $points]
  report_checks -from $starts -to $ends -path_delay max -scene $mode -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(REPORT_FILE)]_$mode.txt
}
close $report
puts "release_path: $stage timed"
