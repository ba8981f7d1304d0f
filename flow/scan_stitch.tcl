# Scan chain stitching for dharwad_dfr

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_db $::env(PREVIOUS_ODB)
read_sdc $::env(SDC_FILE)
time_with_wires
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock milliseconds]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_first_stage {name} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Collect the scan flops by domain
set flops {}
set strays {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    lappend strays [$inst getName]
    continue
  }
  lassign [center $inst] x y
  dict lappend flops $domain [list [$inst getName] $x $y]
}
if {[llength $strays] > 0} {
  error "stitch: [llength $strays] scan flops reach no known clock root, such as [lindex $strays 0]"
}
foreach domain [dict keys $flops] {
  if {$domain ni $scan_domain_order} { error "stitch: domain $domain is not in scan_domain_order" }
}

# Order each domain along a serpentine of horizontal bands, north to south
# The band height is the mean spacing of the domain's flops, so that steps along and across a band are alike.
set sequence {}
foreach domain $scan_domain_order {
  if {![dict exists $flops $domain]} { continue }
  set members [dict get $flops $domain]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ($top - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max($row_height, round(sqrt($area / [llength $members]) / $row_height) * $row_height)}]
  set keyed {}
  foreach member $members {
    lassign $member name x y
    set index [expr {int(($top - $y) / $band)}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $name $domain]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  foreach entry $keyed { lappend sequence [lrange $entry 2 3] }
  puts [format "stitch: %s has %d flops in bands of %.2f um" $domain [llength $members] $band]
}

# Cut the sequence into chains whose lengths differ by one at most
set total [llength $sequence]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
  set members [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length

  # Move the last flop that is no synchronizer first stage to the end of the chain
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    if {![is_first_stage [lindex $members $last 0]]} { break }
  }
  if {$last < 0} { error "stitch: chain $chain holds only synchronizer first stages" }
  if {$last != $length - 1} {
    set moved [lindex $members $last]
    set members [linsert [lreplace $members $last $last] end $moved]
  }

  # End each domain's part of the chain the same way, since a lockup latch follows it
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set domain [lindex $members $index 1]
    if {$domain eq [lindex $members [expr {$index + 1}] 1] || ![is_first_stage [lindex $members $index 0]]} { continue }
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      if {[lindex $members $earlier 1] ne $domain} { set earlier -1; break }
      if {![is_first_stage [lindex $members $earlier 0]]} { break }
    }
    if {$earlier < 0} { error "stitch: chain $chain leaves domain $domain from synchronizer first stages only" }
    set moved [lindex $members $earlier]
    set members [linsert [lreplace $members $earlier $earlier] $index $moved]
  }
  lappend chains $members
}

# Give a flop's QN a net when nothing reads it yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch every chain from its scan_in port to its scan_out port
# A chain that crosses into another domain passes through a lockup latch, transparent while the
# launching clock is low, so that the capturing flop still sees the old bit when its clock is late.
set latch_master [$db findMaster $lockup_latch]
set rows {}
set lockups 0
set parities {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set inverted 0
  set order 0
  foreach member [lindex $chains $chain] {
    lassign $member name domain
    set inst [$block findInst $name]
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set source [$block findInst [lindex $previous 0]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      lassign [center $source] x1 y1
      lassign [center $inst] x2 y2
      $latch setLocation [expr {round(($x1 + $x2) / 2 * $dbu)}] [expr {round(($y1 + $y2) / 2 * $dbu)}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      lappend rows [list $chain $order [$latch getName] [lindex $previous 1] $inverted]
      incr order
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
    set inverted [expr {1 - $inverted}]
    lappend rows [list $chain $order $name $domain $inverted]
    incr order
    set previous $member
  }

  # Feed scan_out from the last flop through the buffer that held it low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [[output_iterm $port_net] getInst]
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  lappend parities $inverted
}

# Buffer the scan inputs and the scan enable at their ports
set port_buffers {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend port_buffers [insert_buffer -net "scan_in\[$chain\]" -buffer_cell $port_buffer_cell \
    -buffer_name "scan_in_buffer_$chain" -net_name "scan_in_$chain"]
}
lappend port_buffers [insert_buffer -net scan_en -buffer_cell $port_buffer_cell \
  -buffer_name scan_en_buffer -net_name scan_en_port]

# Repair the new links and the scan enable tree, then legalize
# The port buffers are kept from then on, because setup repair would take out those of the scan inputs.
estimate_parasitics -placement
repair_design
foreach buffer $port_buffers {
  set_dont_touch $buffer
}
global_connect
detailed_placement
check_placement -verbose
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Write the chains and a summary
set channel [open $::env(REPORT_DIR)/scan_chains.tsv w]
puts $channel "chain\torder\tinstance\tclock\tinverted"
foreach row $rows { puts $channel [join $row \t] }
close $channel

# Walk the scan enable tree for its buffers and widest fanout
set nets [list [[$block findBTerm scan_en] getNet]]
set enable_buffers 0
set enable_pins 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set report [open $::env(REPORT_DIR)/scan_stitch.txt w]
puts $report [format "runtime_s %.1f" $seconds]
puts $report "scan_flops $total"
puts $report "lockup_latches $lockups"
puts $report "scan_enable_tree buffers $enable_buffers pins $enable_pins widest_fanout $widest"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set domains [lsort -unique [lmap member $members {lindex $member 1}]]
  puts $report "chain $chain length [llength $members] inverted [lindex $parities $chain] domains [join $domains ,] last [lindex $members end 0]"
}
close $report
puts "stitch: $total flops in $scan_chain_count chains, $lockups lockup latches, [format %.1f $seconds] s"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
