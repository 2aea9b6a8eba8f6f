source $::env(FLOW_SCRIPTS)/open.tcl

set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer takes extracted parasitics only from a SPEF file.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $flow_dir/reports/[file rootname $::env(STAGE_INPUT)].spef
  write_spef $spef
  # One read for both corners can leave the fast corner's hold a few ps off sign-off's, so each corner reads it.
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "ss ff"} {
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  puts "Parasitics: extracted from the routed wires"
} elseif {$placed} {
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement"
} else {
  puts "Parasitics: none, the design is not placed"
}

# TIMING
puts "\nCorner: SS (0.63 V, 100 C), 5% derates, 30 ps setup and 8 ps hold uncertainty, $::env(SDC_FUNC)"
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  puts "Clocks: propagated"
  set corners {}
  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  }
  foreach corner $corners {
    puts "\nClock tree at corner $corner"
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
  }
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST SETUP SLACK BY UNIT
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
set lines [split [sta::redirect_string_end] "\n"]
set worst {}
set failing {}
foreach line $lines {
  if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> endpoint slack]} {
    continue
  }
  set unit [lindex [split $endpoint .] 0]
  regsub {\[\d+\]$} $unit {[*]} unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
puts "\nunit                     worst slack   failing endpoints"
foreach unit [lsort [dict keys $worst]] {
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "%-24s %11.1f %19d" $unit [dict get $worst $unit] $count]
}

# STATIC DROP
# An estimate from Liberty power at default activity, fed by bumps 50 um apart as the chip's would be.
if {$placed && [info exists ::env(STAGE_DROP)]} {
  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type BUMPS
  }
}

# AREA
report_design_area
report_cell_usage

if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
}
