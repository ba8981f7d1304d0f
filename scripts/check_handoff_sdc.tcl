# Hand-off constraint check of dharwad_dfr

set mode $::env(MODE)
set corner $::env(CORNER)
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "standard"}]
set sdc_file $::env(HANDOFF_SDC)
set mode_corner [expr {$grade eq "standard" ? "$mode $corner" : "$grade $mode $corner"}]
set figure_prefix [expr {$grade eq "standard" ? "handoff_sdc" : "handoff_sdc_$grade"}]
set failures 0
proc fail {message} {
  puts "check_handoff_sdc: FAIL $::mode_corner: $message"
  incr ::failures
}
source [file join [file dirname [info script]] constraint_atoms.tcl]

# Stop if any part of the sign-off helper is defined
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} { error "check_handoff_sdc: $command is defined before the constraints are read" }
}
if {[namespace exists ::clock_arrival]} { error "check_handoff_sdc: the helper's namespace exists before the constraints are read" }

# Read the file as SDC alone, in an interpreter that knows only SDC commands and object queries
# Every other command, a variable or a sourced file is a finding, because the integrator's timer
# runs no Tcl of the project.
set reader [interp create -safe]
foreach command [$reader eval {info commands}] { $reader hide $command }
set handoff_atoms {}
set foreign {}
proc take_atoms {command args} {
  lappend ::handoff_atoms {*}[constraint_atoms $command $args]
  return ""
}
proc name_objects {kind args} {
  set names [lindex $args end]
  if {[regexp {[*?]} $names]} { fail "sdc: get_${kind}s $names needs the netlist to expand" }
  if {$kind eq "lib_cell"} { set names [lmap name $names {lindex [split $name /] end}] }
  lmap name $names {format %s:%s $kind $name}
}
proc note_foreign {command args} {
  dict lappend ::foreign $command [join [concat $command $args] " "]
  return ""
}
foreach command $constraint_commands { $reader alias $command take_atoms $command }
foreach kind {port pin clock cell net lib_cell} { $reader alias get_${kind}s name_objects $kind }
$reader alias list concat
$reader alias current_design take_atoms current_design
$reader alias unknown note_foreign
if {[catch {$reader invokehidden source $sdc_file} message]} {
  fail "sdc: reading stopped at: $message"
}
interp delete $reader
dict for {command calls} $foreign {
  fail "sdc: $command is no SDC command ([llength $calls] calls, first: [string range [lindex $calls 0] 0 80])"
}
set handoff_atoms [lsort -unique [lsearch -all -inline -not -glob $handoff_atoms "current_design *"]]

# Hold the file to the constraints that the mode's own files set, object by object
set channel [open $::env(CONSTRAINT_ATOMS)]
set project_atoms [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
set counts {}
foreach atom $project_atoms { dict incr counts [atom_kind $atom] }
set found {}
foreach atom $handoff_atoms { dict incr found [atom_kind $atom] }
set written_set [dict create {*}[concat {*}[lmap atom $handoff_atoms {list $atom 1}]]]
set project_set [dict create {*}[concat {*}[lmap atom $project_atoms {list $atom 1}]]]
set missing [lmap atom $project_atoms { if {[dict exists $written_set $atom]} continue; set atom }]
set extra [lmap atom $handoff_atoms { if {[dict exists $project_set $atom]} continue; set atom }]
dict for {kind count} $counts {
  set written [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  puts [format "check_handoff_sdc: %s %-18s %5d written of %5d set" $mode_corner $kind $written $count]
}
foreach {label atoms} [list "lost from the constraints" $missing "not in the constraints" $extra] {
  if {[llength $atoms]} { fail "sdc: [llength $atoms] settings $label, first: [lindex $atoms 0]" }
}

# Read the kit's Liberty of this corner, the netlist and the parasitics
# The SEQ libraries are copies in which the clock gates' falling arc lost its condition, as sign-off
# mends them. With the kit's own files, a clock gate whose SE or ENA is held at 1 passes no rising
# edge, and the registers behind it go untimed in shift.
suppress_msg 1212
foreach library $::env(LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design dharwad_dfr
read_spef $::env(SPEF)

# Time as sign-off does, in on-chip variation with recovery, removal and clock-gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the constraints in the timer, with no warning or error allowed
set commands_before [info commands]
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$status} { fail "timer: read_sdc stopped: $message" }
set messages [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
foreach line [lrange $messages 0 4] { fail "timer: $line" }
if {[llength $messages] > 5} { fail "timer: [expr {[llength $messages] - 5}] more warnings or errors" }
set defined [lmap command [info commands] {
  if {$command in $commands_before || [regexp {^_[0-9a-f]+_p_} $command]} continue
  set command
}]
if {[llength $defined]} { fail "timer: reading the constraints defined [join [lsort $defined] {, }]" }
puts "check_handoff_sdc: $mode_corner read [file tail $sdc_file] with [llength $messages] warnings"

# Find the worst slack, over every endpoint and over the output ports
proc worst_output {delay} {
  set paths [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1 -sort_by_slack]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}
}
set slacks [dict create \
  setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  output_setup [worst_output max] \
  output_hold [worst_output min]]

# Read the sign-off figures of this mode and corner, which must come from a run at the same grade
set channel [open $::env(SIGNOFF_FIGURES)]
set signoff {}
set figures_grade ""
foreach line [split [read $channel] \n] {
  if {[regexp {^# run: (.*)} $line -> run]} { puts "check_handoff_sdc: $mode_corner sign-off figures of $run" }
  regexp {^# grade: (\S+)} $line -> figures_grade
  set fields [split $line \t]
  if {[lindex $fields 0] eq "mode"} { set columns $fields }
  if {[lrange $fields 0 1] eq [list $mode $corner]} {
    foreach column [lrange $columns 2 end] value [lrange $fields 2 end] { dict set signoff $column $value }
  }
}
close $channel
if {$figures_grade ne $grade} {
  fail "$::env(SIGNOFF_FIGURES) holds figures of grade '$figures_grade', not $grade"
  set signoff {}
}

# Compare each slack with sign-off within 1 ps
set allowance 1.0
dict for {check slack} $slacks {
  if {![dict exists $signoff $check]} {
    fail "no sign-off figure for $check in $::env(SIGNOFF_FIGURES)"
    continue
  }
  set expected [dict get $signoff $check]
  if {$slack eq "none"} {
    fail "$check: no path is timed, sign-off has $expected ps"
    continue
  }
  set difference [expr {$slack - $expected}]
  puts [format "check_handoff_sdc: %s %-12s %+9.3f ps, sign-off %+9.3f ps, difference %+6.3f ps" \
    $mode_corner $check $slack $expected $difference]
  puts [format "FIGURE %s_%s_%s_%s_ps %.3f" $figure_prefix $mode $corner $check $slack]
  puts [format "FIGURE %s_%s_%s_%s_difference_ps %.3f" $figure_prefix $mode $corner $check $difference]
  if {abs($difference) > $allowance} { fail "$check differs from sign-off by [format %+.3f $difference] ps" }
}

if {$failures > 0} {
  puts "check_handoff_sdc: $mode_corner FAIL, $failures findings"
  exit 1
}
puts "check_handoff_sdc: $mode_corner PASS"
