# Clock insertion and skew of dharwad_dfr

set script [file normalize [info script]]
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set modes {func_a func_b shift}
set corners {slow fast}

# Domains that each mode must show, with registers of its own
set expected_domains {
  func_a {clk_a clk_b clk_fec clk_rx pclk}
  func_b {clk_a clk_b clk_fec clk_rx pclk}
  shift {scan_clk}
}
if {[info exists ::env(EXPECTED_DOMAINS)]} { set expected_domains $::env(EXPECTED_DOMAINS) }

# Measure one mode at one corner when MODE is given, in the layout tool
if {[info exists ::env(MODE)]} {
  source [file join [file dirname $script] .. flow settings.tcl]
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set_thread_count 1
  foreach lef $lef_files { read_lef $lef }
  foreach lib [expr {$corner eq "slow" ? $slow_lib_files : $fast_lib_files}] { read_liberty $lib }
  if {[string match *.def $::env(DATABASE)]} {
    read_def $::env(DATABASE)
  } else {
    read_db $::env(DATABASE)
  }

  # Read the mode's constraints with the tree built, then the wires
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    read_spef $::env(PARASITICS)
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # Write the rising-edge arrival of every clock at every register clock pin, SRAM pins apart
  set channel [open $::env(REPORT_DIR)/clock_${mode}_$corner.tsv w]
  set registers 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { continue }
    set kind [expr {[string match fake* $master] ? "sram" : "register"}]
    incr registers
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set clocked 0
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
        puts $channel [join [list $kind [get_full_name $pin] $clock $early $late] \t]
        set clocked 1
      }
    }
    if {!$clocked} { puts $channel [join [list $kind [get_full_name $pin] none 0 0] \t] }
  }
  close $channel
  puts "clock_report: $mode at $corner, $registers clock pins"
  exit 0
}

# Run every mode and corner, each in its own session, so that no corner's clock latency mixes with another's
set runs {}
foreach mode $modes {
  foreach corner $corners {
    set command [list env MODE=$mode CORNER=$corner {*}$::env(LAYOUT_TOOL) $script]
    lappend runs [list $mode $corner [open |[concat $command [list 2>@1]] r]]
  }
}
set failed 0
foreach run $runs {
  lassign $run mode corner channel
  set log [read $channel]
  if {[catch {close $channel} message]} {
    puts "clock_report: the $mode run at $corner failed"
    puts [join [lrange [split [string trim $log] \n] end-15 end] \n]
    set failed 1
  } else {
    puts [lindex [regexp -all -inline -line {^clock_report:.*$} $log] end]
  }
}
if {$failed} { exit 1 }

# Sum up each domain: insertion is the latest late arrival, skew the spread of the mean of early and late
puts ""
puts [format "%-7s %-5s %-9s %9s %14s %8s %10s" mode corner domain registers insertion_ps skew_ps sram_ps]
set misses {}
set worst_insertion 0.0
set worst_skew 0.0
set reported {}
foreach mode $modes {
  foreach corner $corners {
    set domains {}
    set channel [open $::env(REPORT_DIR)/clock_${mode}_$corner.tsv]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] kind pin clock early late
      dict lappend domains $clock [list $kind [expr {($early + $late) / 2.0}] $late $pin]
    }
    close $channel
    if {[dict exists $domains none]} {
      lappend misses "$mode $corner: [llength [dict get $domains none]] clock pins reached by no clock"
      dict unset domains none
    }
    set expected [dict get $expected_domains $mode]
    foreach domain [dict keys $domains] {
      if {$domain ni $expected} { lappend misses "$mode $corner: clock $domain reaches registers, but the mode has only $expected" }
    }
    foreach domain [lsort [dict keys $domains]] {
      set middles {}
      set lates {}
      set sram_offsets {}
      foreach entry [dict get $domains $domain] {
        lassign $entry kind middle late pin
        if {$kind eq "register"} {
          lappend middles $middle
          lappend lates $late
        }
      }
      if {[llength $middles] == 0} { continue }
      dict set reported $mode $corner $domain 1
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      foreach entry [dict get $domains $domain] {
        lassign $entry kind middle
        if {$kind eq "sram"} { lappend sram_offsets [expr {$middle - $mean}] }
      }
      set insertion [tcl::mathfunc::max {*}$lates]
      set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
      set sram [expr {[llength $sram_offsets] ? [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]] : "-"}]
      puts [format "%-7s %-5s %-9s %9d %14.1f %8.1f %10s" $mode $corner $domain [llength $middles] $insertion $skew $sram]
      set worst_insertion [expr {max($worst_insertion, $insertion)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
      if {$insertion > $insertion_limit_ps} { lappend misses "$mode $corner $domain: insertion [format %.1f $insertion] ps" }
      if {$skew > $skew_limit_ps} { lappend misses "$mode $corner $domain: skew [format %.1f $skew] ps" }
    }
  }
}

# Fail on a domain of a mode that no register showed
foreach mode $modes {
  foreach corner $corners {
    foreach domain [dict get $expected_domains $mode] {
      if {![dict exists $reported $mode $corner $domain]} { lappend misses "$mode $corner $domain: no register clocked" }
    }
  }
}
puts ""
puts "sram_ps is each SRAM clock pin's mean arrival less that of its domain's registers."
puts [format "FIGURE clock_insertion_ps %.1f" $worst_insertion]
puts [format "FIGURE clock_skew_ps %.1f" $worst_skew]
if {[llength $misses] > 0} {
  foreach miss $misses { puts "FAIL  $miss" }
  puts "clock_report: [llength $misses] misses against $insertion_limit_ps ps of insertion and $skew_limit_ps ps of skew"
  exit 1
}
puts "clock_report: every domain within $insertion_limit_ps ps of insertion and $skew_limit_ps ps of skew in every mode and corner"
