# DESIGN
# The flat layout with its SPEF, or the Liberty model of the block in a top module of the same ports.
if {$::env(DESIGN) eq "flat"} {
  source $::env(FLOW_SCRIPTS)/views_open.tcl
} else {
  source $::env(FLOW_SCRIPTS)/settings.tcl
  set_thread_count $::env(THREADS)
  source $platform/liberty_suppressions.tcl
  set views_dir $::env(VIEWS_DIR)
  set corner [string toupper $::env(CORNER)]
  set mode $::env(MODE)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  # The late model serves max (setup) analysis and the early one min (hold) analysis, as the integration notes tell
  # the top level. One library for both sides (MODEL_EARLY equal to MODEL_LATE) is read once.
  if {$::env(MODEL_EARLY) eq $::env(MODEL_LATE)} {
    read_liberty $::env(MODEL_LATE)
  } else {
    read_liberty -max $::env(MODEL_LATE)
    read_liberty -min $::env(MODEL_EARLY)
  }
  read_lef $tech_lef
  read_lef $views_dir/psu.lef

  set netlist [open $views_dir/psu.v]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  close $netlist
  set top_file [file rootname $::env(TIMING_OUT)].v
  set top [open $top_file w]
  puts $top "module psu_model_top ([join $ports {, }]);"
  puts $top [join $declarations \n]
  puts $top "  psu u_psu ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design psu_model_top
}

# CONSTRAINTS
# The mode as sign-off times it, on the built tree and with scan_en held by case analysis.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(SDC)

# The models carry the block's derates, so the top level takes its own off the block's instance, as the
# integration notes ask.
if {$::env(DESIGN) eq "model"} {
  foreach side {-early -late} {
    set_timing_derate -cell_delay $side 1.0 [get_cells u_psu]
    set_timing_derate -cell_check $side 1.0 [get_cells u_psu]
  }
}
report_worst_slack -max
report_worst_slack -min
set rows [list [join [list corner $corner] \t] [join [list mode $mode] \t]]

# CLOCK REFERENCES
# The SDC counts each clock's port budgets from one register near the mean clock arrival (-reference_pin).
# OpenSTA takes that pin's late arrival for -max delays and its early arrival for -min delays, so these two numbers
# turn the budgets into delays against the clock at the port.
foreach name [info globals] {
  if {[array exists ::$name]} continue
  set words [set ::$name]
  if {[catch {llength $words}] || [llength $words] != 4} continue
  lassign $words clock_option clock reference_option pin
  if {$clock_option ne "-clock" || $reference_option ne "-reference_pin"} continue
  set vertex [lindex [$pin vertices] 0]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  lappend rows [join [list clock $clock [get_full_name $pin] [format %.2f $late] [format %.2f $early]] \t]
}

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each output. OpenSTA gives a port without a
# timed path a slack against zero, so a port that reaches no register, or is held by case analysis, gets none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} continue
  if {$direction eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  set timed [expr {[llength $reached] > 0 && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}}]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend slacks [expr {!$timed || abs($slack) > 1e6 ? "-" : [format %.2f $slack]}]
  }
  # The latest and the earliest arrival at an output, rise or fall.
  set arrivals {- -}
  if {$timed && $direction eq "output"} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals {}
    foreach side {max min} {
      set times {}
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path ne "NULL"} {
          lappend times [sta::time_sta_ui [$path arrival]]
        }
      }
      lappend arrivals [expr {[llength $times] ? [format %.2f [tcl::mathfunc::$side {*}$times]] : "-"}]
    }
  }
  lappend rows [join [list port $name $direction {*}$slacks {*}$arrivals] \t]
}

# INPUT ARRIVALS
# The earliest arrival at each pin that an input's net drives: the port delay, the SDC's driving cell and the wire.
if {$::env(DESIGN) eq "flat"} {
  foreach port [all_inputs] {
    foreach load [views_load_arrivals $port] {
      lappend rows [join [list load [get_full_name $port] {*}$load] \t]
    }
  }
}

# PORTS ON THE SRAMS
# Paths between a port and an SRAM pin rest on the SRAMs' typical-only model.
if {$::env(DESIGN) eq "flat"} {
  set macro_inputs {}
  set macro_outputs {}
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
      switch [get_property $pin direction] {
        input { lappend macro_inputs $pin }
        output { lappend macro_outputs $pin }
      }
    }
  }
  set sram_ports {}
  foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      dict set sram_ports [get_full_name $pin] 1
    }
  }
  foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      dict set sram_ports [get_full_name $pin] 1
    }
  }
  puts "VIEWS [llength $macro_inputs] SRAM inputs and [llength $macro_outputs] SRAM outputs, [dict size $sram_ports] ports on their paths"
  foreach name [dict keys $sram_ports] {
    lappend rows [join [list sram $name] \t]
  }
}

set out [open $::env(TIMING_OUT) w]
puts $out [join $rows \n]
close $out
