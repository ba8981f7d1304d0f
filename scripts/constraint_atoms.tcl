# Constraint atoms of an SDC

# SDC commands that set constraints
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_groups
  set_clock_latency set_clock_transition set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_case_analysis set_timing_derate set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}

# Options of each command: those that take a value, with the kind of object it names, and the flags
# Every command not listed here gives one atom of all its words.
set constraint_options {
  create_clock {{-name text -period number -waveform number -comment skip} {-add}}
  create_generated_clock {{-name text -source port -master_clock clock -divide_by number -multiply_by number
    -duty_cycle number -edges number -edge_shift number -comment skip} {-invert -add -combinational}}
  set_clock_uncertainty {{-from clock -rise_from clock -fall_from clock -to clock -rise_to clock -fall_to clock}
    {-setup -hold -rise -fall}}
  set_propagated_clock {{} {}}
  set_input_delay {{-clock clock -reference_pin pin} {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
    -network_latency_included -source_latency_included}}
  set_load {{} {-pin_load -wire_load -subtract_pin_load -min -max -rise -fall}}
  set_driving_cell {{-lib_cell text -library skip -pin text -from_pin text -input_transition_rise number
    -input_transition_fall number -multiply_by number} {-rise -fall -min -max -dont_scale -no_design_rule}}
  set_case_analysis {{} {}}
  set_timing_derate {{} {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay}}
  set_false_path {{-from object -to object -through object -rise_from object -fall_from object -rise_to object
    -fall_to object -rise_through object -fall_through object -comment skip} {-setup -hold -rise -fall -reset_path}}
  set_clock_groups {{-name skip -group clock -comment skip} {-logically_exclusive -physically_exclusive
    -asynchronous -allow_paths}}
}
dict set constraint_options set_output_delay [dict get $constraint_options set_input_delay]
foreach command {set_max_delay set_min_delay set_multicycle_path} {
  dict set constraint_options $command [list [lindex [dict get $constraint_options set_false_path] 0] \
    {-setup -hold -rise -fall -reset_path -ignore_clock_latency -start -end}]
}

# Round a number to the digits of a written file
proc atom_number {value} {
  if {[string is double -strict $value]} { return [format %.3f $value] }
  return $value
}

# Name each object as KIND:NAME, from a handle, a KIND:NAME word or a bare name of the implied kind
proc atom_objects {value implied} {
  set names {}
  foreach object [concat {*}$value] {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      switch -- $type {
        Clock { lappend names clock:[get_name $object] }
        LibertyCell { lappend names lib_cell:[get_name $object] }
        Instance { lappend names cell:[get_full_name $object] }
        default { lappend names [string tolower $type]:[get_full_name $object] }
      }
    } elseif {[regexp {^[a-z_]+:} $object]} {
      lappend names $object
    } else {
      lappend names $implied:$object
    }
  }
  return [lsort -unique $names]
}

# Split a command's words into options and positional words
proc atom_words {command arguments} {
  lassign [dict get $::constraint_options $command] keyed flags
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[dict exists $keyed $word]} {
      set kind [dict get $keyed $word]
      set value [lindex $arguments [incr index]]
      switch -- $kind {
        skip { }
        text { dict set options $word $value }
        number { dict set options $word [lmap item $value {atom_number $item}] }
        default { dict lappend options $word [atom_objects $value $kind] }
      }
    } elseif {$word in $flags} {
      dict set options $word 1
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

# Each pair of flags, or both of them where neither is given
proc atom_either {options first second} {
  set given [lmap flag [list $first $second] {
    if {![dict exists $options $flag]} continue
    string range $flag 1 end
  }]
  if {[llength $given]} { return $given }
  return [list [string range $first 1 end] [string range $second 1 end]]
}

proc atom_option {options name {default -}} {
  if {[dict exists $options $name]} { return [dict get $options $name] }
  return $default
}

# List the atoms of one command
# An atom is one setting on one object, such as the maximum input delay of one port against one
# clock. The same atoms come from the timer's handles while the constraints are read and from the
# names in a written file, so that the two compare as sets.
proc constraint_atoms {command arguments} {
  if {![dict exists $::constraint_options $command]} {
    set words [lmap word $arguments {
      if {[regexp {^(_[0-9a-f]+_p_\w+|[a-z_]+:\S+)(\s|$)} $word]} {
        join [atom_objects $word object] ,
      } else {
        atom_number $word
      }
    }]
    return [list [join [concat $command $words] " "]]
  }
  lassign [atom_words $command $arguments] options positional
  set atoms {}
  switch -- $command {
    create_clock {
      set sources [atom_objects $positional port]
      set name [atom_option $options -name [lindex [split [lindex $sources 0] :] 1]]
      lappend atoms "clock $name period [atom_option $options -period] waveform [atom_option $options -waveform]\
        sources [join $sources ,]"
    }
    create_generated_clock {
      set details [lmap option {-source -master_clock -divide_by -multiply_by -duty_cycle -edges -edge_shift -invert -combinational} {
        if {![dict exists $options $option]} continue
        format "%s %s" [string range $option 1 end] [join [concat {*}[dict get $options $option]] ,]
      }]
      lappend atoms "generated_clock [atom_option $options -name] [join $details { }] pins [join [atom_objects $positional pin] ,]"
    }
    set_clock_uncertainty {
      set value [atom_number [lindex $positional 0]]
      foreach check [atom_either $options -setup -hold] {
        foreach object [atom_objects [lrange $positional 1 end] clock] {
          lappend atoms "uncertainty $object $check $value"
        }
      }
    }
    set_propagated_clock {
      foreach object [atom_objects $positional clock] { lappend atoms "propagated $object" }
    }
    set_input_delay - set_output_delay {
      set kind [expr {$command eq "set_input_delay" ? "input_delay" : "output_delay"}]
      set clock [join [concat {*}[atom_option $options -clock]] ,]
      set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
      set reference [join [concat {*}[atom_option $options -reference_pin]] ,]
      set value [atom_number [lindex $positional 0]]
      foreach side [atom_either $options -min -max] {
        foreach transition [atom_either $options -rise -fall] {
          foreach object [atom_objects [lrange $positional 1 end] port] {
            lappend atoms "$kind $object $clock $edge $side $transition reference $reference $value"
          }
        }
      }
    }
    set_load {
      set value [atom_number [lindex $positional 0]]
      set type [expr {[dict exists $options -wire_load] ? "wire" : "pin"}]
      foreach side [atom_either $options -min -max] {
        foreach object [atom_objects [lrange $positional 1 end] port] {
          lappend atoms "load $object $type $side $value"
        }
      }
    }
    set_driving_cell {
      set cell [atom_option $options -lib_cell]
      set pin [atom_option $options -pin]
      set slews [lmap option {-input_transition_rise -input_transition_fall} {atom_option $options $option [atom_number 0]}]
      foreach side [atom_either $options -min -max] {
        foreach object [atom_objects $positional port] {
          lappend atoms "driver $object $side $cell $pin [atom_option $options -from_pin] slews [join $slews ,]"
        }
      }
    }
    set_case_analysis {
      set value [string map {zero 0 one 1} [lindex $positional 0]]
      foreach object [atom_objects [lrange $positional 1 end] pin] { lappend atoms "case $object $value" }
    }
    set_timing_derate {
      set value [atom_number [lindex $positional 0]]
      set objects [atom_objects [lrange $positional 1 end] cell]
      set types [lmap flag {-cell_delay -cell_check -net_delay} {
        if {![dict exists $options $flag]} continue
        string range $flag 1 end
      }]
      if {![llength $types]} { set types {cell_delay net_delay} }
      foreach timing [atom_either $options -early -late] {
        foreach type $types {
          foreach path [atom_either $options -clock -data] {
            foreach transition [atom_either $options -rise -fall] {
              foreach object [expr {[llength $objects] ? $objects : "design"}] {
                lappend atoms "derate $object $timing $type $path $transition $value"
              }
            }
          }
        }
      }
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set value [expr {$command eq "set_false_path" ? "-" : [atom_number [lindex $positional 0]]}]
      set flags [lsort [lmap flag [dict keys $options] {
        if {[string match *from $flag] || [string match *to $flag] || [string match *through $flag]} continue
        set flag
      }]]
      set through [join [lmap option {-through -rise_through -fall_through} {
        if {![dict exists $options $option]} continue
        format %s=%s $option [join [lmap group [dict get $options $option] {join $group ,}] /]
      }] " "]
      set starts [concat {*}[lmap option {-from -rise_from -fall_from} {
        if {![dict exists $options $option]} continue
        lmap object [concat {*}[dict get $options $option]] {format %s=%s $option $object}
      }]]
      set ends [concat {*}[lmap option {-to -rise_to -fall_to} {
        if {![dict exists $options $option]} continue
        lmap object [concat {*}[dict get $options $option]] {format %s=%s $option $object}
      }]]
      foreach start [expr {[llength $starts] ? $starts : "-from=*"}] {
        foreach end [expr {[llength $ends] ? $ends : "-to=*"}] {
          lappend atoms "exception $command [join $flags ,] $start $end through $through value $value"
        }
      }
    }
    set_clock_groups {
      set type [lmap flag {-logically_exclusive -physically_exclusive -asynchronous -allow_paths} {
        if {![dict exists $options $flag]} continue
        string range $flag 1 end
      }]
      set groups [lsort [lmap group [atom_option $options -group {}] {join [concat {*}$group] ,}]]
      lappend atoms "clock_groups [join $type ,] [join $groups { | }]"
    }
  }
  return $atoms
}

# The kind of each atom, to count them by
proc atom_kind {atom} {
  switch -glob -- $atom {
    "clock *" - "generated_clock *" { return clocks }
    "input_delay *" - "output_delay *" { return "io delays" }
    "exception *" - "clock_groups *" { return exceptions }
    "case *" { return "case values" }
    "uncertainty *" { return uncertainties }
    "derate *" { return derates }
    "load *" - "driver *" { return "loads and drivers" }
    "propagated *" { return "propagated clocks" }
  }
  return other
}
