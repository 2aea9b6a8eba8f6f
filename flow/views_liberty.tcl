source $::env(FLOW_SCRIPTS)/views_open.tcl
set mode $::env(MODE)
set out_path $::env(MEASURE_OUT)

# GRID
# Input slews and loads are stepped together, one timing update for each pair.
set clock_slews {5 10 20 40 80}
set input_slews {5 10 20 40 80}
set loads {1 2 4 8 16}
if {[llength $input_slews] != [llength $loads]} {
  error "views_liberty: the input slews and the loads must have as many points"
}

# CONSTRAINTS AT THE PORTS
# The SDC's port commands are caught as it is read. Drivers, loads and uncertainty are dropped and every port delay
# is set to 0 against its clock, so that a port's slack gives its arc directly. The reset inputs' set_max_delay
# becomes a false path, because no Liberty check arc matches a bound that ignores the clock latency.
array set port_clock {}
set reset_ports {}
proc views_port_delay {command args} {
  set clock ""
  set side ""
  set rest {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max - -min { set side $word; incr i }
      default { lappend rest $word }
    }
  }
  if {$clock eq "" || $side eq "" || [llength $rest] != 1} {
    error "views_liberty: cannot read $command $args"
  }
  foreach port [lindex $rest 0] {
    set name [get_full_name $port]
    if {[info exists ::port_clock($name)] && $::port_clock($name) ne $clock} {
      error "views_liberty: $name has delays against $::port_clock($name) and $clock"
    }
    set ::port_clock($name) $clock
  }
  views_real_$command -clock $clock $side 0 [lindex $rest 0]
}
foreach command {set_input_delay set_output_delay} {
  rename $command views_real_$command
  interp alias {} $command {} views_port_delay $command
}
foreach command {set_driving_cell set_load set_clock_uncertainty} {
  rename $command views_real_$command
  proc $command {args} {}
}
# Exception pins
array set exception_pins {}
proc views_exception_pins {arguments} {
  foreach option {-to -through} {
    set at [lsearch -exact $arguments $option]
    if {$at >= 0} {
      foreach item [lindex $arguments [expr {$at + 1}]] {
        if {[regexp {_p_Pin$} $item]} {
          set ::exception_pins([get_full_name $item]) 1
        }
      }
    }
  }
}
rename set_false_path views_real_set_false_path
proc set_false_path {args} {
  views_exception_pins $args
  eval [linsert $args 0 views_real_set_false_path]
}
rename set_max_delay views_real_set_max_delay
proc set_max_delay {args} {
  views_exception_pins $args
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    set objects [lindex $args [expr {$from + 1}]]
    set ports [lsearch -all -inline -regexp $objects {_p_Port$}]
    if {[llength $ports]} {
      if {[llength $ports] != [llength $objects]} {
        error "views_liberty: set_max_delay from ports and other objects: $args"
      }
      lappend ::reset_ports {*}[lmap port $ports {get_full_name $port}]
      views_real_set_false_path -from $ports
      return
    }
  }
  # OpenSTA reads the calling frames' command words to name the SDC line, so the call is a plain list.
  eval [linsert $args 0 views_real_set_max_delay]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(SDC)
foreach command {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty set_max_delay \
  set_false_path} {
  rename $command {}
  rename views_real_$command $command
}

# PORTS
set rows {}
set clock_ports {}
array set clock_period {}
foreach clock [all_clocks] {
  set clock_period([get_name $clock]) [sta::time_sta_ui [$clock period]]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    lappend rows [join [list clock [get_name $clock] [get_full_name $source] \
    [format %.3f $clock_period([get_name $clock])]] \t]
  }
}

# Input capacitance: least pin load and whole net
proc views_port_capacitance {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {0.0 0.0}
  }
  sta::redirect_string_begin
  report_net -digits 4 [[$bterm getNet] getName]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance:\s+([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high_pins] ||
      ![regexp {Total capacitance:\s+([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> total_low high]} {
    error "views_liberty: no pin or total capacitance for [get_full_name $port] in: $text"
  }
  return [list $low [expr {$high eq "" ? $total_low : $high}]]
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]
set_input_transition [lindex $input_slews 0] $data_inputs
set_load -pin_load [lindex $loads 0] [all_outputs]
report_worst_slack -max
report_worst_slack -min
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set kind plain
  if {$name in $clock_ports} {
    set kind clock
  } elseif {$name in $reset_ports} {
    set kind reset
  } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set kind held
  } elseif {$direction eq "input" && ![llength [get_fanout -from $port -endpoints_only -flat]]} {
    set kind open
  } elseif {$direction eq "output" && ![llength [get_fanin -to $port -startpoints_only -flat]]} {
    set kind open
  } elseif {![info exists port_clock($name)]} {
    error "views_liberty: $name reaches logic but has no port delay in $::env(SDC)"
  }
  set capacitance [expr {$direction eq "input" ? [views_port_capacitance $port] : {0.0 0.0}}]
  set clock [expr {[info exists port_clock($name)] ? $port_clock($name) : "-"}]
  lappend rows [join [list port $name $direction $kind {*}[lmap value $capacitance {format %.4f $value}] $clock] \t]
  if {$kind ne "plain"} continue
  if {$direction eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
puts "VIEWS [llength $inputs] inputs and [llength $outputs] outputs with arcs, resets: $reset_ports"

# CLASSIFICATION
# A port's slack covers every path through it, so each input may reach only registers and clock gates of its own
# clock, outside the SDC's exceptions, and each output only be reached from registers of its clock. This is read
# from the timing graph, since a path search from each port took 23 minutes.
set start [clock seconds]
array set data_clock {}
array set launch_clock {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -data_pins] {
    lappend data_clock([get_full_name $pin]) $clock_name
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend launch_clock([get_full_name $pin]) $clock_name
  }
}
proc views_gate_clock {pin} {
  set inst [$pin instance]
  if {![string match ICG* [get_property $inst ref_name]]} {
    return {}
  }
  set clocks {}
  foreach clock_pin [get_pins -of_objects $inst -filter "direction==input"] {
    foreach clock [get_property $clock_pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach end_pin [get_fanout -from $port -endpoints_only -flat] {
    set end_name [get_full_name $end_pin]
    if {[$end_pin is_top_level_port]} {
      error "views_liberty: $name reaches the output $end_name"
    }
    if {[info exists exception_pins($end_name)]} {
      error "views_liberty: $name reaches $end_name, which an exception of the SDC names"
    }
    set clocks [expr {[info exists data_clock($end_name)] ? $data_clock($end_name) : [views_gate_clock $end_pin]}]
    if {$clocks ne [list $port_clock($name)]} {
      error "views_liberty: $name ($port_clock($name)) reaches $end_name, which is checked against {$clocks}"
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach start_pin [get_fanin -to $port -startpoints_only -flat] {
    set start_name [get_full_name $start_pin]
    if {[$start_pin is_top_level_port]} {
      error "views_liberty: $name is reached from the input $start_name"
    }
    set clocks [expr {[info exists launch_clock($start_name)] ? $launch_clock($start_name) : {}}]
    if {$clocks ne [list $port_clock($name)]} {
      error "views_liberty: $name ($port_clock($name)) is reached from $start_name, launched by {$clocks}"
    }
  }
}
puts "VIEWS classified in [expr {[clock seconds] - $start}] s"

# MEASUREMENTS
proc views_slack {port property} {
  set slack [get_property $port $property]
  if {abs($slack) > 1e6} {
    return -
  }
  return [format %.3f $slack]
}
lappend rows [join [list grid clock_slews {*}$clock_slews] \t]
lappend rows [join [list grid input_slews {*}$input_slews] \t]
lappend rows [join [list grid loads {*}$loads] \t]
# OpenSTA keeps the reduced parasitics of a net, port load included, from the first timing update, so a later
# set_load is lost (run r18: 9.4 fF on an output buffer against 13.4 fF in the flat design). The SPEF is read
# again after each change of the loads.
set spef $views_dir/psu_[string tolower $corner].spef
set first 1
foreach input_slew $input_slews load $loads {
  set_input_transition $input_slew $data_inputs
  set_load -pin_load $load [all_outputs]
  if {!$first} {
    read_spef $spef
  }
  set first 0
  foreach clock_slew $clock_slews {
    set start [clock milliseconds]
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach port $inputs {
      set values {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [views_slack $port $property]
      }
      lappend rows [join [list input [get_full_name $port] $clock_slew $input_slew {*}$values] \t]
    }
    foreach port $outputs {
      set values {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [views_slack $port $property]
      }
      set pin [sta::get_port_pin $port]
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [format %.3f [get_property $pin $property]]
      }
      lappend rows [join [list output [get_full_name $port] $clock_slew $load {*}$values] \t]
    }
    # Load arrivals for the early capacitance
    if {$clock_slew == 20 && $input_slew == 20} {
      foreach port [concat $data_inputs [get_ports $clock_ports]] {
        foreach arrival [views_load_arrivals $port] {
          lappend rows [join [list load [get_full_name $port] {*}$arrival] \t]
        }
      }
    }
    puts "VIEWS clock slew $clock_slew, input slew $input_slew, load $load: [expr {[clock milliseconds] - $start}] ms"
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set header [list [join [list mode $mode] \t] [join [list corner $corner] \t] [join [list area [format %.4f $area]] \t]]
set out [open $out_path w]
puts $out [join [concat $header $rows] \n]
close $out
