# Failing endpoints of a stage, by class

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage $::env(STAGE)
set modes {func_a func_b shift}
set below [expr {[info exists ::env(SLACK_BELOW_PS)] ? $::env(SLACK_BELOW_PS) : 0.0}]

# Read the block and the sign-off constraints of every mode at both corners
foreach lef $lef_files { read_lef $lef }
foreach lib [lsort -unique [concat $slow_lib_files $fast_lib_files]] { read_liberty $lib }
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built [expr {$::env(CLOCKS_BUILT) eq "1"}]
foreach mode $modes {
  read_sdc -mode $mode [file join [file dirname [info script]] .. constraints $mode.sdc]
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
  if {$::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Take the wires as the stage has them
time_with_wires
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Name a path end by its register or port, without bit indices and the synthesis suffix
proc end_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    set name [string range $name 0 [expr {[string last / $name] - 1}]]
  } else {
    set name "port $name"
  }
  regsub -all {\$_.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# Group the failing endpoints of each mode, setup at the slow corner and hold at the fast one
set report [open $::env(REPORT_FILE) w]
puts $report "# stage $stage, grade [expr {[info exists ::env(DFR_GRADE)] ? $::env(DFR_GRADE) : "standard"}], endpoints under $below ps"
puts $report "mode\tcheck\tcount\tworst_ps\tpoints\tstart\tend\tworst_start\tworst_end"
foreach mode $modes {
  foreach {check corner delay} {setup slow max hold fast min} {
    set paths [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $below -sort_by_slack]
    set classes [dict create]
    foreach path $paths {
      set key [list [end_class [$path startpoint]] [end_class [$path endpoint]]]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack [llength [$path points]] \
          [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      }
      dict set classes $key [lreplace [dict get $classes $key] 0 0 [expr {[lindex [dict get $classes $key] 0] + 1}]]
    }
    dict for {key value} $classes {
      lassign $value count worst points worst_start worst_end
      puts $report [format "%s\t%s\t%d\t%.1f\t%d\t%s\t%s\t%s\t%s" $mode $check $count $worst $points \
        [lindex $key 0] [lindex $key 1] $worst_start $worst_end]
    }
    puts "endpoint_classes: $stage $mode $check [llength $paths] endpoints under $below ps in [dict size $classes] classes"
  }
}
close $report
