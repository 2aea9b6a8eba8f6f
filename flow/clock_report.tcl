source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# LIBRARIES OF ONE CORNER
# Each corner is reported from a session of its own, because with several corners loaded a derived figure can mix
# them. The SRAMs have a typical view only, which serves every corner.
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
  error "clock_report: CLOCK_CORNER is $corner, not one of SS TT FF"
}
set libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/$::env(STAGE_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_ROUTE)] && $::env(CLOCK_ROUTE)} {
  source $::env(FLOW_SCRIPTS)/clock_route.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from a global route"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires at the M5 resistance"
}
puts "Clock report of $::env(STAGE_INPUT) at $corner, parasitics $parasitics"

# PORT REGISTERS
# scan_en is held at 0 in the functional mode, test_mode drives no logic, and the resets are asynchronous, with
# a bound that leaves the clock out.
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
set port_registers [clock_port_registers {scan_en test_mode rst_core_n rst_reg_n}]

# ARRIVALS
# The latency of a register is taken midway between its early and late rising arrival, and the mean is over the
# clock's registers without the SRAMs and clock gates.
set arrivals {}
set slews {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_full_name $clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set slew [get_property $pin slew_max]
  dict set slews [get_full_name $pin] $slew
  dict set clock_pins $inst [get_full_name $pin]
  if {[[$inst getMaster] isBlock]} {
    dict set macro_arrivals $clock $inst [expr {($early + $late) / 2.0}]
    continue
  }
  dict set arrivals $clock $inst [expr {($early + $late) / 2.0}]
}

if {![dict size $arrivals]} {
  error "clock_report: no register clock pin has an arrival"
}

# LATENCY
puts "\nInsertion latency at registers (ps, midway between early and late)"
puts [format "%-10s %8s %8s %8s %8s %8s" clock registers min mean max spread]
set means {}
dict for {clock registers} $arrivals {
  set values [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}

# PORT REGISTERS BY EDGE
# The bar is 5% of the clock's period either side of the mean.
puts "\nPort registers against the mean arrival (ps)"
puts [format "%-10s %-6s %8s %8s %8s %6s  %s" clock edge registers early late over worst]
set failed 0
dict for {clock registers} $arrivals {
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set mean [dict get $means $clock]
  foreach edge {north south east west} {
    set offsets {}
    set worst {}
    set worst_offset 0.0
    set over 0
    dict for {inst arrival} $registers {
      if {![dict exists $port_registers $inst $edge]} continue
      set offset [expr {$arrival - $mean}]
      lappend offsets $offset
      if {abs($offset) > $limit} {
        incr over
      }
      if {abs($offset) >= abs($worst_offset)} {
        set worst_offset $offset
        set worst [$inst getName]
      }
    }
    if {![llength $offsets]} continue
    puts [format "%-10s %-6s %8d %+8.1f %+8.1f %6d  %s" $clock $edge [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over $worst]
    incr failed $over
  }
  puts [format "%-10s limit +/-%.1f ps" $clock $limit]
}
puts "port registers over the limit: $failed"

# SRAM CLOCK PINS
puts "\nSRAM clock pins against the register mean (ps, positive is ahead)"
if {[info exists macro_arrivals]} {
  dict for {clock macros} $macro_arrivals {
    set leads {}
    dict for {inst arrival} $macros {
      set lead [expr {[dict get $means $clock] - $arrival}]
      lappend leads $lead
      puts [format "%-48s %8.1f %+8.1f" [$inst getName] $arrival $lead]
    }
    puts [format "%-10s lead %.1f to %.1f ps over %d SRAMs" $clock [tcl::mathfunc::min {*}$leads] \
      [tcl::mathfunc::max {*}$leads] [llength $leads]]
  }
} else {
  puts "no SRAM clock pin is on a clock yet"
}

# CLOCK SLEW
# Slew at register and SRAM clock pins, told apart. The specification holds it to 60 ps at TT.
set slew_limit 60.0
set sram_names {}
if {[info exists macro_arrivals]} {
  dict for {clock macros} $macro_arrivals {
    foreach inst [dict keys $macros] {
      dict set sram_names [dict get $clock_pins $inst] 1
    }
  }
}
foreach kind {register SRAM} {
  set worst_pin {}
  set worst_slew 0.0
  set over 0
  set count 0
  dict for {pin slew} $slews {
    if {[dict exists $sram_names $pin] != ($kind eq "SRAM")} continue
    incr count
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
  if {!$count} {
    puts "no $kind clock pin is on a clock"
    continue
  }
  puts [format "Worst clock slew at %s clock pins %.1f ps at %s, %d of %d over %.0f ps" $kind $worst_slew \
    $worst_pin $over $count $slew_limit]
}

# REGISTER TABLE
if {[info exists ::env(CLOCK_TABLE)]} {
  set table [open $::env(CLOCK_TABLE) w]
  puts $table "instance x y clock arrival slew edges"
  dict for {clock registers} $arrivals {
    dict for {inst arrival} $registers {
      set box [$inst getBBox]
      set edges -
      if {[dict exists $port_registers $inst]} {
        set edges [join [dict keys [dict get $port_registers $inst]] ,]
      }
      puts $table [format "%s %.2f %.2f %s %.1f %.1f %s" [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $clock $arrival \
        [dict get $slews [dict get $clock_pins $inst]] $edges]
    }
  }
  close $table
}
