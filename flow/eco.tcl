source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# MODES AND CORNERS
# Repair sees both modes at SS and FF: func with the scenes ss and ff, shift with shift_ss and shift_ff. open.tcl
# sets up one mode only. The order below matters: a mode named after its SDC is read loses the constraints, and the
# estimator sizes its layer values by the scenes that exist when they are first set.
set_mode func
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $flow_dir/$::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# EXTRACTION
# extract_parasitics rewrites the routed wires in memory and drops the router's patches, so the routed database is
# extracted in a session of its own (ECO_STEP=extract), and the repair session reads the SPEF. The cut layers take
# the platform's via resistances, which the technology LEF lacks and the estimates already use.
proc extract {spef} {
  global platform
  set rc [open $platform/setRC.tcl]
  foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kiloohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kiloohms * 1000.0}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract $flow_dir/11_drt.spef
  exit
}

# FILL
# Fill comes out so that new and resized cells can be legalized, and goes back after routing. It comes out before
# any parasitics are set, because removing it changes the supply nets, and the estimator stops at that later on
# (EST-0104).
remove_fillers

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_ff -mode shift -liberty [concat $fast_libs $macro_libs]
# The port-budget helper refuses a second input delay with a reference pin on a port, because OpenSTA crashes when
# one is replaced. Its list of such ports knows no modes, and the shift mode's delays replace nothing, so the list
# starts empty for them.
if {[namespace exists ::clock_arrival]} {
  set ::clock_arrival::referenced {}
}
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
set scenes {ss ff shift_ss shift_ff}

# PARASITICS
# As in open.tcl, for every scene.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

proc read_parasitics {spef} {
  global scenes
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

# Worst slack, total negative slack and failing endpoints of each scene, and the worst paths.
proc report_scenes {file title} {
  global scenes
  set out [open $file w]
  puts $out $title
  puts $out [format "\n%-10s %-6s %12s %12s %10s" scene check "worst (ps)" "TNS (ps)" failing]
  foreach scene $scenes {
    foreach {side check} {max setup min hold} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      if {$worst > 1e-6} {
        error "scene $scene has no constrained $check path: its SDC was not read into it"
      }
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      set failing [llength [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]]
      puts $out [format "%-10s %-6s %12.1f %12.1f %10d" $scene $check [expr {$worst * 1e12}] [expr {$total * 1e12}] \
        $failing]
    }
  }
  close $out
  foreach {scene side} {ss max ff min shift_ss max shift_ff min} {
    report_checks -path_delay $side -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -violators >> $file
  puts [exec cat $file]
}

# SNAPSHOT
# Every cell's master, place and orientation, and every net's pins, so that changes can be found after repair.
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Every net starts from its extracted parasitics. The estimate ahead of them only sets where a net that the repair
# changes takes new ones from, the global router's estimates.
estimate_parasitics -global_routing
read_parasitics $flow_dir/11_drt.spef
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"} {
  report_scenes $reports/12_eco_swapped.txt "After the ECO's swaps: [file tail $::env(STAGE_INPUT)], extracted"
} else {
  report_scenes $reports/12_eco_before.txt "Before the ECO: [file tail $::env(STAGE_INPUT)], extracted"
}

# FILL, DATABASE AND CHECK
# The stage's last steps, also where nothing needed repair. Filler cells only, as in drt.tcl, since a decap cell's
# M1 shapes could meet a routed neighbour's pin access. The database is written before the check's extraction,
# which drops the router's patches.
proc eco_finish {} {
  global fill_cells reports flow_dir
  set route_fill [lsearch -all -inline -not -glob $fill_cells DECAP*]
  filler_placement [concat $route_fill {*}[lmap vt {SL R} {lmap cell $route_fill {string map [list 75t_L 75t_$vt] $cell}}]]
  check_placement -verbose
  global_connect
  check_antennas -report_file $reports/12_eco_antennas.rpt
  write_db $flow_dir/12_eco.odb
  extract $flow_dir/12_eco.spef
  read_parasitics $flow_dir/12_eco.spef
  report_scenes $reports/12_eco_after.txt "After the ECO: 12_eco.odb, extracted"
}

# NOTHING TO REPAIR
# Where every scene meets setup and hold with no margin, no pin misses a slew or capacitance limit and every
# output port has its own buffer, the routed database needs no change: the stage then skips the repair and the
# incremental route, whose first round covers the whole design (about 80 minutes at eight threads). A count that
# cannot be read counts as a miss. Fanout has no limit here (neither Liberty nor the SDC sets one), and OpenSTA's
# count of fanout misses crashes without one.
proc eco_misses {} {
  global scenes
  set misses {}
  foreach scene $scenes {
    foreach {side check} {max setup min hold} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      if {$worst < 0} {
        lappend misses "$check at $scene [format %.1f [expr {$worst * 1e12}]] ps"
      }
    }
  }
  foreach kind {slew capacitance} {
    if {[catch {sta::max_${kind}_violation_count} count]} {
      lappend misses "$kind count unread ($count)"
    } elseif {$count > 0} {
      lappend misses "$count $kind misses"
    }
  }
  set ports [llength [unbuffered_output_ports]]
  if {$ports > 0} {
    lappend misses "$ports output ports without a buffer of their own"
  }
  return $misses
}
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
set misses [eco_misses]
if {[llength $misses] == 0} {
  puts "ECO: nothing to repair, the routed database goes on unchanged"
  eco_finish
  exit
}
puts "ECO: repair for [join $misses {, }]"

# THRESHOLD-VOLTAGE SWAPS
# A cell and its twin of another threshold voltage share footprint and pins, so a swap on the routed design needs
# no new wire, only a new GDS. Before any buffer goes in, each hold miss takes the LVT cells of its path's data part
# (the launching register included) to RVT, which is slower, one at a time from the endpoint back, and each slew
# miss takes its net's LVT driver to SLVT, which is stronger. A swap stays only where it improves its endpoint or
# pin, setup stays at least the ECO's setup margin (or where it was, if lower) and no other pin comes to miss a
# slew or capacitance limit; a slew swap must also keep hold at least zero (or where it was). No wire changes, so
# the swaps are judged on the extracted parasitics with no hold margin. Where they leave no miss, the stage goes on
# as if nothing had needed repair, with no incremental route. On run r12's route the launching register of the one
# hold miss went to RVT (-0.97 ps to +1.27 ps worst hold) and one register driving the three slew pins to SLVT (no
# pin left over), with setup at +34.7 ps. Databases made before RVT joined the flow's cells get its LEF here.
set eco_setup_margin 12.0          ;# ps
set eco_hold_margin 6.0            ;# ps
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

proc eco_state {} {
  global scenes
  set setup 1e9
  set hold 1e9
  foreach scene $scenes {
    set setup [expr {min($setup, [sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12)}]
    set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12)}]
  }
  return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The twin of an LVT cell at another threshold voltage (R or SL), or nothing.
proc eco_twin {db_inst vt} {
  if {![regexp {^(.+_ASAP7_75t_)L$} [[$db_inst getMaster] getName] -> stem]} {
    return ""
  }
  if {[[ord::get_db] findMaster $stem$vt] eq "NULL"} {
    return ""
  }
  return $stem$vt
}

# Hold slack in ps of one endpoint pin (OpenSTA's) at one scene.
proc eco_hold_slack {scene pin} {
  set ends [sta::find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Swaps an instance (OpenSTA's) to a twin and keeps the swap when the command prefix improved returns 1 and the
# rest of the state allows it; returns whether it was kept.
proc eco_swap {inst twin improved keep_hold} {
  global eco_setup_margin
  set old [[[sta::sta_to_db_inst $inst] getMaster] getName]
  lassign [eco_state] setup hold slew cap
  replace_cell $inst $twin
  lassign [eco_state] new_setup new_hold new_slew new_cap
  if {[{*}$improved] && $new_setup >= min($setup, $eco_setup_margin) && $new_slew <= $slew && $new_cap <= $cap
      && (!$keep_hold || $new_hold >= min($hold, 0.0))} {
    return 1
  }
  replace_cell $inst $old
  return 0
}

proc eco_hold_swaps {} {
  global scenes
  set swaps {}
  foreach scene $scenes {
    set given_up {}
    set tried {}
    while 1 {
      set end ""
      foreach candidate [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max 0] {
        if {![dict exists $given_up [get_full_name [$candidate pin]]]} {
          set end $candidate
          break
        }
      }
      if {$end eq ""} {
        break
      }
      set endpin [$end pin]
      set endpoint [get_full_name $endpin]
      set start [get_property $end startpoint]
      set slack [expr {[$end slack] * 1e12}]
      set kept 0
      foreach pin [[$end path] pins] {
        if {[sta::pin_direction $pin] eq "output" && [$pin instance] ne "NULL"} {
          set inst [$pin instance]
          set name [[sta::sta_to_db_inst $inst] getName]
          set twin [eco_twin [sta::sta_to_db_inst $inst] R]
          if {$twin ne "" && ![dict exists $tried $name]} {
            dict set tried $name 1
            if {[eco_swap $inst $twin [list apply {{scene pin slack} {
                expr {[eco_hold_slack $scene $pin] > $slack}}} $scene $endpin $slack] 0]} {
              lappend swaps "$name to $twin ($endpoint at $scene, [format %.2f $slack] ps)"
              set kept 1
              break
            }
          }
        }
        if {$pin eq $start} {
          break
        }
      }
      if {!$kept} {
        puts "ECO swaps: no swap helps $endpoint at $scene ([format %.2f $slack] ps)"
        dict set given_up $endpoint 1
      }
    }
  }
  return $swaps
}

# The pins over their slew limit, from OpenSTA's report of violators, which names each pin first on its line.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin eq ""} {
        error "ECO swaps: slew report names [lindex $line 0], which is no pin"
      }
      dict set pins [get_full_name $pin] $pin
    }
  }
  # By name, so that the order of the swaps does not follow the objects' addresses from run to run (run r14's
  # three ECO sessions named three different pins for the same swap).
  return [lmap name [lsort [dict keys $pins]] {dict get $pins $name}]
}

proc eco_slew_swaps {} {
  set swaps {}
  foreach pin [eco_slew_pins] {
    set inst ""
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[sta::pin_direction $other] eq "output" && [$other instance] ne "NULL"} {
        set inst [$other instance]
      }
    }
    if {$inst eq ""} {
      continue
    }
    set driver [sta::sta_to_db_inst $inst]
    set twin [eco_twin $driver SL]
    if {$twin eq ""} {
      continue
    }
    if {[eco_swap $inst $twin [list apply {{count} {expr {[sta::max_slew_violation_count] < $count}}} \
        [sta::max_slew_violation_count]] 1]} {
      lappend swaps "[$driver getName] to $twin ([get_full_name $pin])"
    }
  }
  return $swaps
}

# SESSION AFTER THE SWAPS
# Where the swaps leave a miss for the repair, they are saved and the repair runs in a session of its own
# (ECO_STEP=repair, on 12_eco_swapped.odb). In run r14's first ECO the repair in the swaps' own session stopped
# at EST-0104 (inconsistent parasitics state), and setting the estimate and reading the extracted nets again after
# the swaps did not help. The swaps change no wire, so the routed design's SPEF stays valid.
set resumed [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"}]
if {$resumed} {
  puts "ECO: repair after the swaps of the session before, for [join $misses {, }]"
} else {
  set swaps [concat [eco_hold_swaps] [eco_slew_swaps]]
  puts "ECO swaps: [llength $swaps]"
  foreach swap $swaps {
    puts "  $swap"
  }
  set misses [eco_misses]
  if {[llength $misses] == 0} {
    puts "ECO: the swaps leave nothing to repair, so no cell is added and nothing is routed again"
    eco_finish
    exit
  }
  puts "ECO: after the swaps, repair for [join $misses {, }]"

  # NO ROUTE
  # With ECO_ROUTE=0 the stage stops after the swaps: what they leave needs a new wire and an incremental route,
  # whose first round took 1 h 32 min on run r12e's route, so the misses go on to sign-off as they stand and are
  # listed in the stage's report. make eco ECO_ROUTE=0 is for a run that must reach sign-off inside its session.
  if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    set out [open $reports/12_eco_left.txt w]
    puts $out "ECO_ROUTE=0: left unrepaired after the swaps, for sign-off to judge: [join $misses {, }]"
    close $out
    puts "ECO: ECO_ROUTE=0, so nothing is added or routed again; left: [join $misses {, }]"
    eco_finish
    exit
  }

  if {[llength $swaps] > 0} {
    write_db $flow_dir/12_eco_swapped.odb
    puts "ECO: the swaps are saved in 12_eco_swapped.odb; the repair goes on in a session of its own"
    exit
  }
}

# TIMING REPAIR AT SS AND FF IN BOTH MODES
# The global router notes every net that the repair and the legalization touch, from here to -end_incremental.
# With both corners loaded, the port budgets count from another register than in sign-off's sessions of one corner
# each. At r06 inputs read 10.3 ps worse there at SS, and outputs 5.3 ps worse at FF. The margins cover that and
# the rerouting of the changed nets.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
report_scenes $reports/12_eco_repaired.txt "After repair, before routing: extracted wires, estimates on changed nets"

# OUTPUT PORT BUFFERS
# A port that reaches the routed design without its own buffer gets one here (flow/port_buffers.tcl). Run r12's
# route, stitched before chains.py buffered the scan outputs, has 15 such ports. The buffers go in by odb after the
# repair, because the estimator stops at a net that changed under it that way (EST-0104, seen in run r12e's first
# attempt) and the estimate needs the global router's routes, which start_incremental takes down (EST-0005). They
# are timed on the extracted route below.
set port_buffers [buffer_output_ports]
puts "Output port buffers added: [llength $port_buffers] ([join $port_buffers {, }])"

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked around the legalizer.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 0]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Legalizing [llength $changed] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net loses its wires when its pins changed or a cell on it was replaced or moved. The resizer already drops the
# wires of the nets that it touches, also where it undid a trial move, so this mostly confirms that no wire is left
# on an old pin.
set master_swaps 0
set moved 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    lassign [dict get $before_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr master_swaps
    } elseif {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    } else {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "$master_swaps cells resized or swapped, $moved other cells moved"
puts "[dict size $dirty] nets changed, $destroyed of them lost their wires here, $unrouted nets to route"

# INCREMENTAL ROUTE
# The layers keep what grt.tcl holds back. Where new cells land in a full region a gcell or two can overflow, which
# stops the global router with an error. The detailed router settles such spots, and its violation report counts.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M4 0.15
global_route -end_incremental -allow_congestion -congestion_report_file $reports/12_eco_congestion.rpt

# The router's own schedule rips up and reroutes every net in its first three rounds, which on the routed design
# costs as much as the first route (run r08's ECO took 4 min for a tenth of its first round). Its rounds are
# stepped here instead: the first routes only the nets without wires (rip-up mode 3), and the later ones rip up only
# nets at a violation (mode 0), up to DRT_END_ITER rounds in all. Shapes cost 8 and markers 32, and the workers'
# offsets cycle from round to round.
# With nothing to route, the detailed router would still check the whole design again, which takes minutes.
proc eco_route {} {
  global reports
  detailed_route -output_drc $reports/12_eco_drc.rpt -single_step_dr -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set offsets {0 -2 -4 -1 -3 -5 -6}
  for {set round 1} {$round <= $::env(DRT_END_ITER) && [drt::detailed_route_num_drvs] > 0} {incr round} {
    drt::step_dr 7 [lindex $offsets [expr {$round % 7}]] 8 8 32 8 0.95 0 false
    puts "ECO route round $round: [drt::detailed_route_num_drvs] violations"
  }
  drt::step_end
}

# The router can stop with DRT-1231 on a pin that it finds no access point for, also on a net that the repair did
# not touch, whose old wires block the pin (sign-off's closing notes). Those nets lose their wires too, and the
# route starts again, up to three times; any other error, or a DRT-1231 line that names no pin found here, ends the
# stage.
proc find_iterm {name} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    return NULL
  }
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name] [string map {\\[ [ \\] ]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}

if {$unrouted > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_route} error_text]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {line pin} [regexp -all -inline {No access point for (\S+) \(} $route_log] {set pin}]
    if {$error_text ne "DRT-1231" || $attempt == 3 || [llength $pins] == 0} {
      error "ECO route, attempt $attempt: $error_text"
    }
    foreach pin [lsort -unique $pins] {
      set iterm [find_iterm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO route, attempt $attempt: $error_text, and no net found for $pin"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO route attempt $attempt stopped at $pin: net [[$iterm getNet] getName] loses its wires"
    }
  }
  puts "ECO route: [drt::detailed_route_num_drvs] violations left"
} else {
  puts "No net to route"
}

eco_finish
