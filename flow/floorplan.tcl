# Floorplan of dharwad_dfr

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# Sum the synthesized cell area and the SRAMs
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_cell [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_cell getWidth]]
set sram_height [microns [$sram_cell getHeight]]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Take the frozen outline
lassign $die_size die_width die_height
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAMs at their frozen origins
set sram_names [lsort -dictionary [lmap inst $srams {$inst getName}]]
set frozen_names [lsort -dictionary [lmap {name orientation x y} $sram_places {set name}]]
if {$sram_names ne $frozen_names} {
  error "the netlist's SRAMs ($sram_names) are not the frozen ones ($frozen_names)"
}
set column_x [lsort -real -unique [lmap {name orientation x y} $sram_places {set x}]]
set sram_rows {}
foreach {name orientation x y} $sram_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend sram_rows [list $name [lsearch $column_x $x] $orientation]
}
set sram_west [lindex $column_x 0]
set sram_bottom [tcl::mathfunc::min {*}[lmap {name orientation x y} $sram_places {set y}]]

# Block the south-west keep-out for cells and routing
# Rows that enter it are shortened so that no rail or tap is drawn inside, and so are the rows just above
# it, because the M9 straps stop short of the keep-out and would leave their rails unfed in the west strip.
set keepout [list 0 0 $keepout_size $keepout_size]
create_blockage -region $keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    0 0 [expr {round($keepout_size * $dbu)}] [expr {round($keepout_size * $dbu)}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set keepout_dbu [expr {round($keepout_size * $dbu)}]
set cut_top [expr {round(($keepout_size + $keepout_row_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_top || [$box xMin] >= $keepout_dbu} { continue }
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set end_x [$box xMax]
  set start_x [expr {[$box xMin] + int(ceil(double($keepout_dbu - [$box xMin]) / $site_width)) * $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start_x $origin_y $orient HORIZONTAL \
    [expr {($end_x - $start_x) / $site_width}] $site_width
}

# Place the pins edge by edge
proc place_edge_pins {ports edge layer from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / max(1, $count)}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Lay the input lanes up the west edge, lane 0 at the south
set rx_pins [port_names rx_data*]
set rx_pins [linsert $rx_pins [expr {[llength $rx_pins] / 2}] rx_valid]
place_edge_pins $rx_pins west $west_pin_layer [expr {$keepout_size + 1.0}] $core_top

# Lay the output lanes up the east edge over the SRAM block
set fec_pins [port_names fec_data*]
set fec_pins [linsert $fec_pins [expr {[llength $fec_pins] / 2}] fec_valid]
place_edge_pins $fec_pins east $east_pin_layer $sram_bottom $core_top

# Lay the estimator ports along the north edge west of the SRAM block
set est_pins {}
foreach pattern {est_pilot_valid est_pilot_ready est_pilot_pair est_pilot_index* est_pilot_data*
                 est_train_valid est_train_ready est_train_first est_train_data*} {
  lappend est_pins {*}[port_names $pattern]
}
place_edge_pins $est_pins north $north_pin_layer $core_left [expr {$sram_west - $sram_halo_x}]

# Put the clock sources just east of the keep-out, clk_b first
set x [expr {$keepout_size + $clock_pin_pitch}]
foreach port {clk_b clk_a scan_clk} {
  place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $clock_pin_pitch}]
}

# Spread the test, reset and APB ports along the south edge up to the SRAM block
set south_pins [list test_mode scan_en rate_sel rst_rx_n]
foreach scan_input [port_names scan_in*] scan_output [port_names scan_out*] {
  lappend south_pins $scan_input $scan_output
}
set apb_pins [port_names apb_p*]
set apb_pins [linsert $apb_pins [expr {[llength $apb_pins] / 2}] presetn pclk]
lappend south_pins {*}$apb_pins
place_edge_pins $south_pins south $south_pin_layer [expr {$x + 1.0}] [expr {$sram_west - $sram_halo_x}]

# Feed clk_fec from under the SRAM channel
set channel_x [expr {[lindex $column_x 0] + $sram_width + $sram_channel / 2}]
place_pin -pin_name clk_fec -layer $south_pin_layer -location [list $channel_x 0] -force_to_die_boundary
place_pin -pin_name rst_fec_n -layer $south_pin_layer -location [list [expr {$channel_x + $clock_pin_pitch}] 0] -force_to_die_boundary

# Insert taps, cutting rows around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Report the outline
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "sram_columns [llength $column_x]"
foreach entry $sram_rows {
  lassign $entry name column orientation
  set box [[$block findInst $name] getBBox]
  puts $report [format "sram %s column %d %s %.3f %.3f" $name $column \
    [[$block findInst $name] getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report [format "keepout_um 0 0 %.1f %.1f" $keepout_size $keepout_size]
close $report
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, [llength $column_x] SRAM columns"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
