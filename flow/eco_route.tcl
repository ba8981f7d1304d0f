# Detailed routing of the ECO

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_scenes
time_with_wires
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock milliseconds]
set block [ord::get_db_block]

# Route the nets that the patch cut, within the signal layers; the other wires stand
lassign [split $signal_layers -] bottom top
file delete $::env(REPORT_DIR)/eco_route_drc.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Time the routed wires, and pad any hold miss with cells placed around the locked ones
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_route.spef
read_spef $::env(REPORT_DIR)/eco_route.spef
report_slack_table extracted
set worst_hold inf
foreach scene [sta::scenes] {
  set worst_hold [expr {min($worst_hold, [worst_slack -min -scene [$scene name]])}]
}
set padded 0
if {$worst_hold < 0} {
  set before [llength [$block getInsts]]
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_margin
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
  }
  global_route -end_incremental
  set padded [expr {[llength [$block getInsts]] - $before}]
  file delete $::env(REPORT_DIR)/eco_route_drc.rpt
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  puts "eco_route: $padded hold cells added on the extracted wires"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Count what the router left
if {![file exists $::env(REPORT_DIR)/eco_route_drc.rpt]} {
  error "eco_route: the router wrote no violation report"
}
set channel [open $::env(REPORT_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set report [open $::env(REPORT_DIR)/eco_route.txt w]
puts $report [format "runtime_s %.1f" $seconds]
puts $report "router_violations $violations"
puts $report "routed_hold_cells $padded"
close $report
puts "eco_route: $violations violations left, [format %.1f $seconds] s"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
