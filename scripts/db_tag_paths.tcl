# TAG SLOTS' PATHS
# The worst setup paths at SS from the launch ports, from the release ports, into the ring's tag logic
# (u_ring.u_tags) and out of it, each with every net's length, and where the tag logic's cells lie. The
# specification's floorplan section quotes it for the tag slots' place. Run by make report-tags.
source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# A routed database is extracted with the kit's rules, a placed one estimated; anything else stops the report.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer takes extracted parasitics only from a SPEF file (as flow/report.tcl says): without the write and
  # read below, every wire would be timed with no resistance or capacitance. Result (b) of runs r06, r14 and r16
  # as make signoff first wrote it was made so.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) tags_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires by OpenRCX with the kit's rcx_patterns.rules"
  set length_kind "routed length"
} else {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      error "tag paths: $::env(STAGE_INPUT) is neither routed nor placed"
    }
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  set length_kind "half-perimeter of the pins"
}

# A net's length in um: its routed wire, or on a placed database the half-perimeter of its pins.
proc net_length {net} {
  global routed dbu
  if {$routed} {
    if {[$net getWire] eq "NULL"} {
      error "tag paths: net [$net getName] has no wire on a routed database"
    }
    # The global router's report of the detailed route's length, the only length the Tcl interface gives.
    sta::redirect_string_begin
    report_wire_length -net [$net getName] -detailed_route
    set out [sta::redirect_string_end]
    if {![regexp {Net (\S+) detailed route wire length: ([0-9.]+)um} $out -> name length]
        || $name ne [$net getName]} {
      error "tag paths: no detailed route length of [$net getName] in: $out"
    }
    return $length
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}

# The database net that a driver pin or an input port drives.
proc driven_net {pin} {
  global block
  if {[get_property $pin is_port]} {
    set term [$block findBTerm [get_full_name $pin]]
    if {$term eq "NULL"} {
      error "tag paths: no database port [get_full_name $pin]"
    }
    set net [$term getNet]
  } else {
    set sta_net [get_nets -of_objects $pin]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "tag paths: pin [get_full_name $pin] drives no net"
    }
    set net [sta::sta_to_db_net $sta_net]
  }
  if {$net eq "NULL"} {
    error "tag paths: no database net at [get_full_name $pin]"
  }
  return $net
}

proc location {pin} {
  global dbu block
  if {[get_property $pin is_port]} {
    set term [$block findBTerm [get_full_name $pin]]
    if {$term eq "NULL"} {
      error "tag paths: no database port [get_full_name $pin]"
    }
    set box [$term getBBox]
  } else {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
  }
  return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One path: slack, ends, and each stage's driver pin, arrival and net length.
proc report_path {title ends} {
  if {[llength $ends] != 1} {
    error "tag paths: $title has [llength $ends] paths, not 1"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "tag paths: $title is not constrained ($slack)"
  }
  set points [get_property $end points]
  set total 0.0
  set rows {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
        || [get_property $pin direction] eq "input" && [get_property $pin is_port]} {
      set net [driven_net $pin]
      set length [net_length $net]
      set total [expr {$total + $length}]
      set fanout 0
      foreach iterm [$net getITerms] {
        incr fanout [$iterm isInputSignal]
      }
      lappend rows [format "  %-64s %9.1f %7.1f %6d  %s" [get_full_name $pin] [get_property $point arrival] \
        $length $fanout [location $pin]]
    }
  }
  puts "\n$title"
  puts [format "  slack %.1f ps, from %s to %s" $slack [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  puts [format "  %-64s %9s %7s %6s  %s" "driver pin" "arrival" "um" fanout "at (um)"]
  puts [join $rows "\n"]
  puts [format "  nets on the path: %d, %.1f um in all" [llength $rows] $total]
}

puts "Generated by scripts/db_tag_paths.tcl from $::env(FLOW_DIR)/$::env(STAGE_INPUT)."
puts "Parasitics: $parasitics; lengths are each net's $length_kind."
puts "Corner: SS (0.63 V, 100 C), 5% derates, $::env(SDC_FUNC). Setup slacks and arrivals in ps."
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  puts "Clocks: propagated through the database's clock tree."
} else {
  puts "Clocks: ideal (the database has no clock tree)."
}

set tag_cells [get_cells -quiet u_ring.u_tags.*]
if {[llength $tag_cells] == 0} {
  error "tag paths: no cell matches u_ring.u_tags.*"
}
set xs {}
set ys {}
set area 0.0
foreach cell $tag_cells {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "\nTag logic (u_ring.u_tags): %d cells, %.0f um2; x %.1f to %.1f um, y %.1f to %.1f um (tenth to ninetieth percentile)" \
  [llength $tag_cells] $area [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]

report_path "Worst path from the launch ports" \
  [find_timing_paths -from [get_ports {launch_valid launch_tag*}] -path_delay max -group_path_count 1]
report_path "Worst path from the release ports" \
  [find_timing_paths -from [get_ports {release_valid release_tag*}] -path_delay max -group_path_count 1]
report_path "Worst path into the tag logic" \
  [find_timing_paths -to $tag_cells -path_delay max -group_path_count 1]
report_path "Worst path out of the tag logic" \
  [find_timing_paths -from $tag_cells -path_delay max -group_path_count 1]
