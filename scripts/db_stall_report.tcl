source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted with the kit's rules unless a SPEF is given, and a placed one is only estimated.
set routed 0
set placed 1
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {[info exists ::env(STALL_SPEF)] && $::env(STALL_SPEF) ne ""} {
  read_spef $::env(STALL_SPEF)
  set parasitics "read from $::env(STALL_SPEF)"
} elseif {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "stall report: $::env(STAGE_INPUT) is routed in part, $unrouted connected nets have no wire"
  }
  # The timer takes extracted parasitics only from a SPEF file (as flow/report.tcl says): without the write and
  # read below, every wire would be timed with no resistance or capacitance. Result (b) of runs r06, r14 and r16
  # as make signoff first wrote it was made so.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) stall_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires by OpenRCX with the kit's rcx_patterns.rules"
} elseif {$placed} {
  estimate_parasitics -placement
  set parasitics "estimated from placement (the database is not routed, so this is not result (b))"
} else {
  error "stall report: $::env(STAGE_INPUT) is neither routed nor placed"
}

# NETLIST WALKS
set buffer_masters [dict create]

proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] != 1} {
      error "stall report: no single Liberty cell for $name"
    }
    dict set buffer_masters $name [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  }
  return [dict get $buffer_masters $name]
}

proc output_pin {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "stall report: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

# Every load pin that a net reaches through buffers and inverters, scan inputs included, with the number of
# buffers and inverters passed on the way.
proc loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {$net eq "NULL"} {
      error "stall report: a buffer output is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        lappend pending [list [[output_pin $inst] getNet] [expr {$depth + 1}]]
      } else {
        lappend found [list $iterm $depth]
      }
    }
  }
  return $found
}

# The pin that drives an input pin through buffers and inverters, and their number.
proc driver {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $depth]
    }
    set outputs {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend outputs $term
      }
    }
    if {[llength $outputs] != 1} {
      error "stall report: net [$net getName] has [llength $outputs] drivers"
    }
    set inst [[lindex $outputs 0] getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list [$inst getName] $depth]
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
    incr depth
  }
  error "stall report: [[$iterm getInst] getName] has an unconnected input"
}

# Flop, clock-gate and macro inputs and ports that a net reaches through any combinational logic.
proc endpoints {net} {
  set count 0
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        incr count
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend pending [[output_pin $inst] getNet]
      }
    }
  }
  return $count
}

proc setup_slack {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "stall report: no timing pin $name"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "stall report: $name has no constrained path ($slack)"
  }
  return $slack
}

proc flops_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc worst {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc deepest {pairs} {
  return [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
}

puts "Generated by scripts/db_stall_report.tcl from $::env(FLOW_DIR)/$::env(STAGE_INPUT)."
puts "Parasitics: $parasitics."
puts "Corner: SS (0.63 V, 100 C), 5% derates, $::env(SDC_FUNC). Slacks are setup slacks in ps."
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  puts "Clocks: propagated through the database's clock tree, with the port budgets that follow its mean arrival."
} else {
  puts "Clocks: ideal (the database has no clock tree)."
}
puts "Fanout counts every load pin, scan inputs included. Depth counts the buffers and inverters between the"
puts "driving flop and a load, the largest over all loads. Reach counts the flop, clock-gate and macro inputs and"
puts "the ports that a stall net reaches through any logic."

# STALL COPIES
# Each copy's three term flops meet in one gate, whose output is the region's stall net.
set regions {input setup depth lanes ring-d1 ring-v0 ring-d2 ring-control queue}
puts "\nStall copies\n"
puts [format "%-5s %-13s %-24s %7s %6s %6s %12s %12s" copy region "stall gate" fanout depth reach "slack out" \
  "slack in"]
for {set copy 0} {$copy < [llength $regions]} {incr copy} {
  set terms [flops_matching "u_stall.g_copy\\\\\\\[$copy\\\\\\\].terms*"]
  if {[llength $terms] != 3} {
    error "stall report: copy $copy has [llength $terms] term flops, not 3"
  }
  set gates {}
  set term_depth 0
  set slack_in {}
  foreach flop $terms {
    set reached [loads [[output_pin $flop] getNet]]
    foreach load $reached {
      lassign $load pin depth
      # The scan chain also leaves each term flop, to the next flop's SI or to a chain's scan_out port; it is a
      # test load, not a meeting gate.
      if {[string match *dbBTerm* $pin]} {
        if {[string match scan_out* [$pin getName]]} {
          continue
        }
        error "stall report: copy $copy reaches port [$pin getName] directly"
      }
      if {[[$pin getMTerm] getName] eq "SI"} {
        continue
      }
      lappend gates [[$pin getInst] getName]
      set term_depth [expr {max($term_depth, $depth)}]
    }
    lappend slack_in [setup_slack [$flop findITerm D]]
  }
  if {[llength [lsort -unique $gates]] != 1} {
    error "stall report: the terms of copy $copy meet in [llength [lsort -unique $gates]] gates, not one"
  }
  set gate [$block findInst [lindex $gates 0]]
  set stall_pin [output_pin $gate]
  set reached [loads [$stall_pin getNet]]
  puts [format "%-5d %-13s %-24s %7d %6d %6d %12.1f %12.1f" $copy [lindex $regions $copy] \
    [[$gate getMaster] getName] [llength $reached] [expr {$term_depth + [deepest $reached]}] \
    [endpoints [$stall_pin getNet]] [setup_slack $stall_pin] [worst $slack_in]]
}

# The status copy feeds the counters and the status register only.
puts "\nStatus copy of the terms\n"
puts [format "%-32s %7s %6s %12s %12s" flop fanout depth "slack out" "slack in"]
set status [flops_matching "u_stall.term_*"]
if {[llength $status] != 3} {
  error "stall report: [llength $status] status term flops, not 3"
}
foreach flop $status {
  set output [output_pin $flop]
  set reached [loads [$output getNet]]
  puts [format "%-32s %7d %6d %12.1f %12.1f" [$flop getName] [llength $reached] [deepest $reached] \
    [setup_slack $output] [setup_slack [$flop findITerm D]]]
}

# BROADCAST
# Registers of the copy stage, grouped by name. Slack in is the worst path into the copies, depth in the buffers
# and inverters on the way from the driving cell.
puts "\nBroadcast copy registers\n"
puts [format "%-12s %5s %12s %6s %12s %9s %12s" register bits fanout depth "slack out" "depth in" "slack in"]
set groups [dict create]
foreach flop [flops_matching "u_broadcast.*"] {
  regsub {^u_broadcast\.} [$flop getName] {} name
  regsub {\\?\[\d+\\?\].*$|\$.*$} $name {} name
  dict lappend groups $name $flop
}
foreach name {v0_a0 d1_a0 d2_a0 d1_a1 d2_a2} {
  if {![dict exists $groups $name] || [llength [dict get $groups $name]] != 32 * $::env(LANES)} {
    error "stall report: broadcast register $name is missing or not [expr {32 * $::env(LANES)}] bits"
  }
}
dict for {name flops} $groups {
  set fanouts {}
  set depths {}
  set slacks {}
  set depths_in {}
  set slacks_in {}
  foreach flop $flops {
    set output [output_pin $flop]
    set reached [loads [$output getNet]]
    lappend fanouts [llength $reached]
    lappend depths [deepest $reached]
    lappend slacks [setup_slack $output]
    lappend depths_in [lindex [driver [$flop findITerm D]] 1]
    lappend slacks_in [setup_slack [$flop findITerm D]]
  }
  set fanout [tcl::mathfunc::max {*}$fanouts]
  if {[tcl::mathfunc::min {*}$fanouts] != $fanout} {
    set fanout "[tcl::mathfunc::min {*}$fanouts] to $fanout"
  }
  puts [format "%-12s %5d %12s %6d %12.1f %9d %12.1f" $name [llength $flops] $fanout \
    [tcl::mathfunc::max {*}$depths] [worst $slacks] [tcl::mathfunc::max {*}$depths_in] [worst $slacks_in]]
}
