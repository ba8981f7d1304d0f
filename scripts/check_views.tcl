# Hand-off view check of dharwad_dfr

set lib_file $::env(VIEW_LIB)
if {![regexp {^dharwad_dfr_((?:fast_)?(func_a|func_b|shift))_(ss|ff)\.lib$} [file tail $lib_file] -> view mode corner]} {
  error "check_views: $lib_file is not named dharwad_dfr_\[fast_\]MODE_CORNER.lib"
}
set failures 0
proc fail {message} {
  puts "check_views: FAIL $message"
  incr ::failures
}

# Read the block ports from the netlist, bit by bit
set ports {}
set declarations {}
set channel [open $::env(VIEW_NETLIST)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*);} $line -> direction high low name]} {
    continue
  }
  lappend declarations [string trim $line] $name
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  set first [expr {min($high, $low)}]
  set last [expr {max($high, $low)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict set ports "$name\[$index\]" $direction
  }
}
close $channel
puts "check_views: netlist [dict size $ports] port bits"

# Check the abstract's pins against the netlist ports
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster dharwad_dfr]
if {$master eq "NULL"} { error "check_views: the abstract holds no dharwad_dfr" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set edges {}
set edge_counts {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M9"} { fail "lef: $name has a shape on $layer" }
        if {[$box yMin] == 0 && [$box yMax] == $height} { dict lappend supplies $name [$box xMin] [$box getDX] }
      }
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } else {
    fail "lef: $name lies inside the block"
    continue
  }
  regsub {\[\d+\]$} $name {} family
  dict set edges "$edge $layer" $family 1
  dict incr edge_counts "$edge $layer"
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    fail "lef: no pin $name"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    fail "lef: $name is [dict get $lef_pins $name], the netlist has $direction"
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $ports $name]} { fail "lef: pin $name is no port of the netlist" }
}
foreach net {VDD VSS} {
  if {![dict exists $supplies $net]} {
    fail "lef: no M9 strap of $net runs across the block"
    continue
  }
  set straps [dict get $supplies $net]
  set positions [lsort -real [lmap {x dx} $straps {set x}]]
  set pitch [expr {[llength $positions] > 1 ? ([lindex $positions 1] - [lindex $positions 0]) / double($dbu) : 0}]
  puts [format "check_views: lef %s %d M9 straps %.3f um wide at %.2f um pitch" $net [llength $positions] \
    [expr {[lindex $straps 1] / double($dbu)}] $pitch]
}
foreach key [lsort [dict keys $edges]] {
  set families [lsort [dict keys [dict get $edges $key]]]
  puts "check_views: lef [format %-9s $key] [format %4d [dict get $edge_counts $key]] pins: [join $families {, }]"
}
puts [format "check_views: lef block %.3f x %.3f um, %d signal pins" [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}] [dict size $lef_pins]]

# Check the model's pins against the netlist ports
read_liberty $lib_file
set library dharwad_dfr_${view}_$corner
set cell [get_lib_cells $library/dharwad_dfr]
if {[llength $cell] == 0} { error "check_views: $lib_file holds no cell $library/dharwad_dfr" }
set lib_pins {}
foreach pin [get_lib_pins $library/dharwad_dfr/*] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} { continue }
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $ports {
  if {![dict exists $lib_pins $name]} {
    fail "liberty $view $corner: no pin $name"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    fail "liberty $view $corner: $name is [dict get $lib_pins $name], the netlist has $direction"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $ports $name]} { fail "liberty $view $corner: pin $name is no port of the netlist" }
}

# Sort each pin's arcs into clock, checked input, asynchronous input and clocked output
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set to [[$arc_set to] name]
  set role [$arc_set role]
  set from [expr {[$arc_set from] eq "NULL" ? $to : [[$arc_set from] name]}]
  switch -glob -- $role {
    *tree* { dict set arcs $to tree $from 1 }
    setup - recovery { dict set arcs $to setup $from 1 }
    hold - removal { dict set arcs $to hold $from 1 }
    *Clk* { dict set arcs $to output $from 1 }
  }
}
proc pin_kind {arcs name} {
  if {![dict exists $arcs $name]} { return {none {}} }
  set groups [dict get $arcs $name]
  switch -- [lsort [dict keys $groups]] {
    tree { lassign {clock tree} kind key }
    output { lassign {output output} kind key }
    {hold setup} { lassign {check setup} kind key }
    setup { lassign {async setup} kind key }
    default { return [list other [lsort [dict keys $groups]]] }
  }
  return [list $kind [lsort [dict keys [dict get $groups $key]]]]
}

# Name what each port must show in this mode
set rx_clock [dict get {func_a clk_a func_b clk_b shift scan_clk} $mode]
proc expected {mode rx_clock name} {
  set functional [expr {$mode ne "shift"}]
  switch -glob -- $name {
    clk_a - clk_b - clk_fec - pclk { return [expr {$functional ? [list clock $name] : {none {}}}] }
    scan_clk { return [expr {$functional ? {none {}} : {clock scan_clk}}] }
    test_mode - scan_en - {apb_paddr\[[01]\]} - apb_pprot* { return {none {}} }
    scan_in* { return [expr {$functional ? {none {}} : {check scan_clk}}] }
    scan_out* { return [expr {$functional ? {output any} : {output scan_clk}}] }
    rst_rx_n - rst_fec_n { return [list async [expr {$functional ? [lsort [list $rx_clock clk_fec]] : "scan_clk"}]] }
    presetn { return [list async [expr {$functional ? "pclk" : "scan_clk"}]] }
    rate_sel { return [list async [expr {$functional ? {clk_a clk_b} : "scan_clk"}]] }
    rx_* - est_*_ready { return [list check $rx_clock] }
    est_* { return [list output $rx_clock] }
    fec_* { return [list output [expr {$functional ? "clk_fec" : "scan_clk"}]] }
    apb_prdata* - apb_pready - apb_pslverr { return [list output [expr {$functional ? "pclk" : "scan_clk"}]] }
    apb_* { return [list check [expr {$functional ? "pclk" : "scan_clk"}]] }
  }
  return {unknown {}}
}

# Compare every port with what it must show
set summary {}
dict for {name direction} $ports {
  lassign [expected $mode $rx_clock $name] kind clocks
  lassign [pin_kind $arcs $name] found found_clocks
  if {$kind eq "unknown"} {
    fail "liberty $view $corner: no rule for port $name"
    continue
  }
  if {$found ne $kind || ($clocks ne "any" && $found_clocks ne $clocks)} {
    fail "liberty $view $corner: $name shows $found [join $found_clocks ,] in place of $kind [join $clocks ,]"
    continue
  }
  regsub {\[\d+\]$} $name {} family
  dict set summary "$kind [join $found_clocks ,]" $family 1
}
foreach key [lsort [dict keys $summary]] {
  puts "check_views: liberty $view $corner [format %-22s $key] [join [lsort [dict keys [dict get $summary $key]]] {, }]"
}

# Wrap the block in a top of its own ports
set wrapper $::env(WORK_DIR)/wrapper.v
set channel [open $wrapper w]
set names [lmap {line name} $declarations {set name}]
puts $channel "module dfr_wrapper ([join $names {, }]);"
foreach {line name} $declarations { puts $channel "  $line" }
puts $channel "  dharwad_dfr u_dfr ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design dfr_wrapper

# Read the routed block's reference arrivals and port slacks
set arrivals {}
set block_slacks {}
set channel [open $::env(PORT_SLACKS)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    arrival { dict set arrivals [lindex $fields 1] [lrange $fields 2 3] }
    slack { dict set block_slacks [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $channel

# Take the periods, uncertainties, port budgets and loads from the mode's hand-off constraints
# Every value there is resolved, so the check needs no figure of its own for either grade.
set periods {}
set masters {}
set uncertainties {}
set budgets {}
set loads {}

# Take out the offset by which the hand-off file moved each clock's budgets to its one reference register
# The wrapper has no such register, so it takes the specification's budgets as they stand.
set offsets {}
set channel [open $::env(BUDGET_OFFSETS)]
foreach line [split [string trim [read $channel]] \n] {
  if {[scan $line "%s %f" clock offset] != 2} { error "check_views: unread line in $::env(BUDGET_OFFSETS): $line" }
  dict set offsets $clock $offset
}
close $channel

set channel [open $::env(VIEW_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> name period]} {
    dict set periods $name $period
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -divide_by 1 } $line \
    -> name master]} {
    dict set masters $name $master
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (?:\[get_clocks \{)?([^\s\}\]]+)} $line \
    -> check value name]} {
    dict set uncertainties $check $name $value
  } elseif {[regexp {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\S+)\}\] .*-max .*\[get_ports \{(\S+)\}\]$} $line \
    -> side value clock port]} {
    if {[dict exists $offsets $clock]} {
      set value [expr {$side eq "input" ? $value + [dict get $offsets $clock] : $value - [dict get $offsets $clock]}]
    }
    dict set budgets [regsub {\[\d+\]$} $port {}] $port [list $clock $value]
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    dict set loads [regsub {\[\d+\]$} $port {}] $port $value
  }
}
close $channel
foreach {kind table} [list periods $periods "setup uncertainties" [dict get $uncertainties setup] \
  budgets $budgets loads $loads] {
  if {[dict size $table] == 0} { error "check_views: $::env(VIEW_SDC) gives no $kind" }
}
proc uncertainty {uncertainties check clock} {
  if {![dict exists $uncertainties $check $clock]} { error "check_views: $::env(VIEW_SDC) gives $clock no $check uncertainty" }
  return [dict get $uncertainties $check $clock]
}
proc period {periods clock} {
  if {![dict exists $periods $clock]} { error "check_views: $::env(VIEW_SDC) defines no clock $clock" }
  return [dict get $periods $clock]
}

# One value of an interface's port groups, which every port of them must share
proc shared_value {table groups what} {
  set values [lsort -unique [concat {*}[lmap group $groups {
    if {![dict exists $table $group]} { error "check_views: $::env(VIEW_SDC) gives $group no $what" }
    dict values [dict get $table $group]
  }]]]
  if {[llength $values] != 1} { error "check_views: the ports of [join $groups {, }] have $what [join $values {, }]" }
  return [lindex $values 0]
}

# Clock the wrapper with the periods, port budgets and loads of the constraints
# A budget counts from the block's reference register, the one nearest the mean clock arrival, so each
# port delay is moved by that register's arrival, as at a top whose neighbouring registers are clocked
# with the block's own. The clock that stands for clk_rx takes its uncertainty.
set west_inputs {rx_data rx_valid}
set north_inputs {est_pilot_ready est_train_ready}
set north_outputs {est_pilot_valid est_pilot_data est_pilot_pair est_pilot_index est_train_valid est_train_first est_train_data}
set apb_inputs {apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_paddr}
set apb_outputs {apb_prdata apb_pready apb_pslverr}
if {$mode eq "shift"} {
  create_clock -name scan_clk -period [period $periods scan_clk] [get_ports scan_clk]
  set stands_for {scan_clk scan_clk}
  set interfaces [list \
    scan in scan_clk scan_clk [concat scan_in $west_inputs $north_inputs $apb_inputs] \
    scan out scan_clk scan_clk [concat scan_out $north_outputs fec_data fec_valid $apb_outputs]]
} else {
  foreach clock {clk_a clk_b clk_fec pclk} {
    create_clock -name $clock -period [period $periods $clock] [get_ports $clock]
  }
  if {![dict exists $masters clk_rx] || [dict get $masters clk_rx] ne $rx_clock} {
    error "check_views: $::env(VIEW_SDC) does not derive clk_rx from $rx_clock alone"
  }
  set_clock_groups -asynchronous -group clk_a -group clk_b -group clk_fec -group pclk
  set stands_for [list $rx_clock clk_rx clk_fec clk_fec pclk pclk]
  set interfaces [list \
    west in $rx_clock clk_rx $west_inputs \
    north in $rx_clock clk_rx $north_inputs \
    north out $rx_clock clk_rx $north_outputs \
    east out clk_fec clk_fec {fec_data fec_valid} \
    south in pclk pclk $apb_inputs \
    south out pclk pclk $apb_outputs]
}
foreach {clock block_clock} $stands_for {
  foreach check {setup hold} {
    set_clock_uncertainty -$check [uncertainty $uncertainties $check $block_clock] [get_clocks $clock]
  }
}
set_propagated_clock [all_clocks]
proc group_ports {ports group} {
  get_ports [lsearch -all -inline -regexp [dict keys $ports] "^${group}(\\\[\\d+\\\])?\$"]
}
set interface_budgets {}
foreach {interface side clock reference groups} $interfaces {
  lassign [shared_value $budgets $groups budget] budget_clock budget
  if {$budget_clock ne $reference} {
    error "check_views: the $interface $side ports are budgeted on $budget_clock, not $reference"
  }
  lappend interface_budgets $budget
  lassign [dict get $arrivals $reference] early late
  set members [concat {*}[lmap group $groups {group_ports $ports $group}]]
  if {$side eq "in"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $members
    set_input_delay -clock $clock -min $early $members
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $members
    set_output_delay -clock $clock -min [expr {-$late}] $members
    set_load [shared_value $loads $groups load] $members
  }
}

# Time each port group through the model and compare it with the routed block
# The model must never show more slack than the block, beyond 1 ps of rounding. It may show less, and the
# largest shortfall over every group is the model's pessimism.
set allowance 1.0
proc worst {delay side ports} {
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
set pessimism -inf
set excess -inf
foreach {interface side clock reference groups} $interfaces budget $interface_budgets {
  set through [expr {$side eq "in" ? "-from" : "-to"}]
  set count 0
  set model {inf inf}
  set block {inf inf}
  set over -inf
  set under -inf
  foreach group $groups {
    set members [group_ports $ports $group]
    incr count [llength $members]
    set found [list [worst max $through $members] [worst min $through $members]]
    set expected [dict get $block_slacks $group]
    foreach check {setup hold} index {0 1} {
      set model_slack [lindex $found $index]
      set block_slack [lindex $expected $index]
      if {$model_slack eq "none" || $block_slack eq "none"} {
        if {$model_slack ne $block_slack} { fail "top $view $corner: $group $check is $model_slack in the model, $block_slack in the block" }
        continue
      }
      lset model $index [expr {min([lindex $model $index], $model_slack)}]
      lset block $index [expr {min([lindex $block $index], $block_slack)}]
      set difference [expr {$model_slack - $block_slack}]
      set over [expr {max($over, $difference)}]
      set under [expr {max($under, -$difference)}]
      if {$difference > $allowance} {
        fail [format "top %s %s: %s %s is %+.1f ps in the model, %+.1f ps in the block, %.1f ps more" \
          $view $corner $group $check $model_slack $block_slack $difference]
      }
      if {$model_slack < 0} { fail "top $view $corner: $group misses its budget for $check" }
    }
  }
  set pessimism [expr {max($pessimism, $under)}]
  set excess [expr {max($excess, $over)}]
  puts [format "check_views: top %s %s %-5s %-3s %4d pins, budget %6.1f ps on %-8s setup %+7.1f (block %+7.1f) hold %+6.1f (block %+6.1f) ps, model %+.1f to %+.1f ps" \
    $view $corner $interface $side $count $budget $clock [lindex $model 0] [lindex $block 0] [lindex $model 1] [lindex $block 1] \
    [expr {-$under}] $over]
}
if {$excess == -inf} {
  fail "top $view $corner: no port group was timed"
} else {
  puts [format "FIGURE views_%s_%s_pessimism_ps %.1f" $view $corner $pessimism]
  puts [format "FIGURE views_%s_%s_excess_ps %.1f" $view $corner $excess]
}

if {$failures > 0} {
  puts "check_views: $view $corner FAIL, $failures findings"
  exit 1
}
puts "check_views: $view $corner PASS"
