# CLOCK NETWORK WALKS
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_output_net {inst} {
  set output [clock_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

proc clock_is_sink_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# After the tree builder every net of the clock network is marked CLOCK, gated nets included, so an instance
# passes the clock on when its output net is a clock net.
proc clock_passes {inst} {
  set net [clock_output_net $inst]
  return [expr {$net ne "" && [$net getSigType] eq "CLOCK"}]
}

proc clock_is_register_pin {iterm} {
  return [expr {[clock_is_sink_pin $iterm] && ![clock_passes [$iterm getInst]]}]
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Midway between the early and the late arrival, as the sign-off takes it. The session must hold one corner
# only, or the early arrival would come from another corner.
proc clock_arrival {iterm} {
  set pin [get_pins [clock_pin_name $iterm]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# The same for one corner of a session that holds several: the paths at the pin are told apart by their tags,
# whose second field names the corner.
proc clock_scene_arrival {iterm scene} {
  set pin [get_pins [clock_pin_name $iterm]]
  # The property query brings the arrivals up to date, which the path iterator does not.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock_scene_arrival: no arrival at [clock_pin_name $iterm] in $scene"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# Register and macro clock pins below a pin, through buffers, inverters and clock gates.
proc clock_registers_below {iterm} {
  set inst [$iterm getInst]
  if {[clock_is_register_pin $iterm]} {
    return [list $iterm]
  }
  set found {}
  set pending [list [clock_output_net $inst]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq ""} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[clock_is_register_pin $load]} {
        lappend found $load
      } elseif {[clock_passes [$load getInst]]} {
        lappend pending [clock_output_net [$load getInst]]
      }
    }
  }
  return $found
}

# The top of a built tree: walking down from the root, every clock gate's clock pin, every register or macro
# clock pin, and the input of every buffer that drives a register directly is a top sink. The buffers passed on
# the way, and dummy loads on their nets, are the top.
proc clock_top {root_net} {
  set sinks {}
  set top {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_is_sink_pin $iterm]} {
        lappend sinks $iterm
        continue
      }
      if {![clock_passes $inst]} {
        if {[clock_output_net $inst] ne ""} {
          error "clock_top: [$inst getName] reads the clock as data"
        }
        lappend top $inst
        continue
      }
      set output [clock_output_net $inst]
      set leaf 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [clock_is_register_pin $load]} {
          set leaf 1
          break
        }
      }
      if {$leaf} {
        lappend sinks $iterm
      } else {
        lappend top $inst
        lappend pending $output
      }
    }
  }
  return [list $sinks $top]
}

# PORT REGISTERS
# A register is a port register when a port reaches its data pin, or its output reaches a port, through
# combinational cells only. The walk stops at every cell with a clock pin, so a clock gate's enable ends it.
# Returns a dict from each port register to the edges of its ports. Clock ports and the held ports are left out.
proc clock_port_edge {bterm die} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
  return [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
}

proc clock_port_registers {held_ports} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set clocked_masters {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    foreach pin [get_lib_pins -quiet */$master/*] {
      if {[get_property $pin is_clock]} {
        dict set clocked_masters $master 1
        break
      }
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[$bterm getName] in $clock_ports || [$bterm getName] in $held_ports} continue
    set edge [clock_port_edge $bterm $die]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clocked_masters $master]} {
          if {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            dict set port_registers $inst $edge 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $port_registers
}

# PLACEMENT OF NEW BUFFERS
# A point inside a macro's keep-out is moved to the nearest point outside every keep-out and inside the core.
proc clock_legal_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set width [$::clock_buffer_master getWidth]
  set height [$::clock_buffer_master getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  set candidates [list [list $x $y]]
  for {set round 0} {$round < 4} {incr round} {
    set best {}
    set best_distance 1e18
    set next {}
    foreach point $candidates {
      lassign $point px py
      set inside {}
      foreach box $::clock_keepouts {
        lassign $box x0 y0 x1 y1
        if {$px + $width > $x0 && $px < $x1 && $py + $height > $y0 && $py < $y1} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $point
        }
        continue
      }
      lassign $inside x0 y0 x1 y1
      set left [expr {$x0 - $width}]
      set below [expr {$y0 - $height}]
      foreach candidate [list [list $left $py] [list $x1 $py] [list $px $below] [list $px $y1]] {
        lassign $candidate cx cy
        if {$cx >= [$core xMin] && $cx + $width <= [$core xMax] && $cy >= [$core yMin] \
          && $cy + $height <= [$core yMax]} {
          lappend next $candidate
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
    set candidates $next
  }
  error "clock_legal_point: no place outside the macros near $x $y"
}

proc clock_new_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  lassign [clock_legal_point $x $y] lx ly
  $inst setLocation [expr {int($lx)}] [expr {int($ly)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [clock_output $inst] connect $net
  return $inst
}

proc clock_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# MACRO ZONES
# The macros stand on the core's south edge, and over them M6 is the only horizontal clock layer, shared with the
# pass-through bus. A clock net with a load beside a macro must not cross the macro sideways, so loads are told
# apart by zone. Below the top of the macros of one height, a zone is the free stretch between two macro edges,
# and above every macro all loads share one zone. Each tier lists its top and its macro edges, keep-outs included.
proc clock_zone_tiers {} {
  set tops {}
  foreach box $::clock_keepouts {
    lappend tops [lindex $box 3]
  }
  set tiers {}
  foreach top [lsort -integer -unique $tops] {
    set edges {}
    foreach box $::clock_keepouts {
      lassign $box x0 y0 x1 y1
      if {$y1 >= $top} {
        lappend edges $x0 $x1
      }
    }
    lappend tiers [list $top [lsort -integer $edges]]
  }
  return $tiers
}

# Returns {name top left right}, or {free} above every macro. A channel between two tall macros is one zone from
# the core's edge up to the lower of their tops.
proc clock_zone {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set found 0
  foreach tier $::clock_zone_tiers {
    lassign $tier top edges
    if {!$found && $y >= $top} continue
    set left [$core xMin]
    set right [$core xMax]
    foreach edge $edges {
      if {$x < $edge} {
        set right $edge
        break
      }
      set left $edge
    }
    if {!$found} {
      set found 1
      set zone [list $left $right]
    } elseif {[list $left $right] ne $zone} {
      break
    }
    set zone_top $top
  }
  if {!$found} {
    return free
  }
  lassign $zone left right
  return [list "$left:$right" $zone_top $left $right]
}

proc clock_zone_parts {loads} {
  set parts {}
  foreach load $loads {
    lassign [clock_pin_location $load] x y
    dict lappend parts [lindex [clock_zone $x $y] 0] $load
  }
  return [dict values $parts]
}

# A buffer that joins one zone's loads to a net from outside the zone sits above the zone's top, so that the
# net reaches it over the macros and the zone's own net runs down the channel. The clearance keeps it out of
# the routing cells that the macro's edge blocks.
proc clock_zone_point {loads} {
  lassign [clock_centroid $loads] x y
  return [clock_lift $x $y]
}

proc clock_lift {x y} {
  set zone [clock_zone $x $y]
  if {$zone eq "free"} {
    return [list $x $y]
  }
  lassign $zone name top left right
  set width [$::clock_buffer_master getWidth]
  return [list [expr {min(max($x, $left), $right - $width)}] [expr {$top + $::clock_zone_clearance}]]
}

# LOCAL TREES
# Sinks are split across their longer spread until each part spans at most the given half-perimeter.
proc clock_split_span {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [clock_pin_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -command [list clock_compare [expr {$width >= $height ? 0 : 1}]] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_split_span [lrange $sorted $half end] $span]]
}

# Below the top sinks, a buffer whose loads spread over more than the span gets a copy of itself for each
# further part, driven from its own input net, so the registers keep their depth. The span is the leaf span for
# a buffer that drives registers and the branch span for the others. Nets are taken from the registers upwards,
# and each driver of a part sits at the centre of its loads, so that a net is split on the places its loads end
# up in. A buffer fed by a clock gate is never copied, and it sits beside the gate, so that the weak gate drives
# one short wire.
proc clock_shape_local {top leaf_span branch_span} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set top_names {}
  foreach inst $top {
    dict set top_names [$inst getName] 1
  }

  # The builder's dummy loads even out its leaves, which the balance below measures instead. Left where the
  # builder put them, they would stretch the nets that are split here, so they are removed.
  set dummies 0
  foreach inst [$block getInsts] {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    if {[clock_output $inst] eq "" || [clock_output_net $inst] ne "" || [clock_is_sink_pin $input]} continue
    if {[dict exists $top_names [$inst getName]]} continue
    $input disconnect
    odb::dbInst_destroy $inst
    incr dummies
  }
  puts "clock local trees: $dummies dummy loads removed"

  # Local buffers by height above their registers
  set height {}
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $top_names [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_is_register_pin $iterm]} {
        dict set height [$inst getName] 1
        lappend pending $inst
        break
      }
    }
  }
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set parent [$driver getInst]
    if {[dict exists $top_names [$parent getName]] || [$parent findITerm A] eq "NULL"} continue
    set level [expr {[dict get $height [$inst getName]] + 1}]
    if {![dict exists $height [$parent getName]] || [dict get $height [$parent getName]] < $level} {
      dict set height [$parent getName] $level
      lappend pending $parent
    }
  }

  set split 0
  set copies 0
  set moved 0
  foreach name [lsort -command [list clock_compare_height $height] [dict keys $height]] {
    set inst [$block findInst $name]
    set net [clock_output_net $inst]
    set input [$inst findITerm A]
    set feeder [clock_driver [$input getNet]]
    set fed_by_gate [expr {$feeder ne "" && [[$feeder getInst] findITerm A] eq "NULL"}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([clock_passes [$iterm getInst]] || [clock_is_sink_pin $iterm])} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    if {$fed_by_gate} {
      set parts [list $loads]
      set zones [clock_zone_parts $loads]
      if {[llength $zones] > 1} {
        incr copies [clock_zone_feed $net $zones "[$inst getName]_zone" [expr {$branch_span * $micron}]]
        incr split
      } else {
        set depth [clock_bisect_depth $loads [expr {$branch_span * $micron}]]
        if {$depth} {
          incr copies [clock_bisect $net $loads $depth "[$inst getName]_branch"]
          incr split
        }
      }
    } else {
      set span [expr {([dict get $height $name] == 1 ? $leaf_span : $branch_span) * $micron}]
      set parts {}
      foreach zone [clock_zone_parts $loads] {
        lappend parts {*}[clock_split_span $zone $span]
      }
    }
    if {[llength $parts] > 1} {
      incr split
    }
    set buffer $inst
    foreach part $parts {
      if {$part ne [lindex $parts 0]} {
        set buffer [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part[incr copies]"]
        $buffer setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block "[$buffer getName]_net"]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [clock_output $buffer] connect $part_net
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $part_net
        }
      }
      if {$fed_by_gate} {
        lassign [clock_pin_location $feeder] x y
      } else {
        lassign [clock_centroid $part] x y
      }
      lassign [clock_legal_point $x $y] lx ly
      $buffer setLocation [expr {int($lx)}] [expr {int($ly)}]
      incr moved
    }
  }
  puts "clock local trees: $split nets split, $copies buffers added, $moved buffers placed"
}

# Below a buffer fed by a clock gate, loads that spread wider than the span get a tree of their own: the loads
# are halved across their longer spread, as often as the widest part needs, with a buffer at the centre of each
# part, so that every load stays at the same depth.
proc clock_bisect_depth {loads span} {
  set parts [list $loads]
  set depth 0
  while {$depth < 6} {
    set wide 0
    foreach part $parts {
      if {[llength [clock_split_span $part $span]] > 1} {
        set wide 1
      }
    }
    if {!$wide} break
    set parts [concat {*}[lmap part $parts {clock_halves $part}]]
    incr depth
  }
  return $depth
}

proc clock_halves {loads} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [clock_pin_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list clock_compare $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc clock_bisect {net loads depth name} {
  if {$depth == 0} {
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    return 0
  }
  set added 0
  set index 0
  foreach half [clock_halves $loads] {
    lassign [clock_centroid $half] x y
    set buffer [clock_new_buffer "${name}_$index" $x $y $net]
    incr added
    incr added [clock_bisect [clock_output_net $buffer] $half [expr {$depth - 1}] "${name}_$index"]
    incr index
  }
  return $added
}

# Below a buffer fed by a clock gate, loads in several zones get one buffer for each zone on the zone's top, and
# below it the zone's loads are halved as wide ones are.
proc clock_zone_feed {net zones name span} {
  set added 0
  set index 0
  foreach loads $zones {
    lassign [clock_zone_point $loads] x y
    set buffer [clock_new_buffer "${name}_$index" $x $y $net]
    incr added
    set depth [clock_bisect_depth $loads $span]
    incr added [clock_bisect [clock_output_net $buffer] $loads $depth "${name}_$index"]
    incr index
  }
  return $added
}

proc clock_compare_height {height a b} {
  return [expr {[dict get $height $a] - [dict get $height $b]}]
}

# Below one top sink, a leaf buffer whose registers arrive earlier than the group's latest leaf by half a step
# or more gets buffers put in front of it, one for each whole step.
proc clock_pad_leaves {sinks step} {
  set block [ord::get_db_block]
  set pads 0
  foreach sink $sinks {
    set leaves {}
    foreach register [clock_registers_below $sink] {
      set driver [[clock_driver [$register getNet]] getInst]
      if {[$driver findITerm A] eq "NULL" || [clock_output_net $driver] eq ""} continue
      dict lappend leaves $driver [clock_arrival $register]
    }
    if {[dict size $leaves] < 2} continue
    set means {}
    dict for {leaf arrivals} $leaves {
      dict set means $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {leaf mean} $means {
      set count [expr {round(($latest - $mean) / $step)}]
      for {set pad 0} {$pad < $count} {incr pad} {
        set input [$leaf findITerm A]
        lassign [$leaf getLocation] x y
        set buffer [clock_new_buffer "[$leaf getName]_pad$pad" $x $y [$input getNet]]
        $input disconnect
        $input connect [clock_output_net $buffer]
        incr pads
      }
    }
  }
  puts "clock local trees: $pads buffers put in front of early leaves"
}

# TRUNK
# An H-tree from the core's centre: each box is halved across its longer side until both sides are at most the
# region size, with a buffer at the centre of every box that holds sinks. The buffers of the last boxes are the
# region taps. Returns {tap box sinks chain} for each region, where the chain lists the buffers from the root
# down to the tap.
proc clock_htree {box sinks input_net name chain} {
  if {![llength $sinks]} {
    return {}
  }
  lassign $box x0 y0 x1 y1

  # A trunk buffer beside a macro sits above the macro's top, so that every horizontal trunk run passes over
  # the macros and only vertical runs enter a channel.
  lassign [clock_lift [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y

  # A segment longer than the repeater distance gets a buffer half-way, on the chain like the others.
  lassign [clock_pin_location [clock_driver $input_net]] from_x from_y
  set limit [expr {$::clock_repeater_distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {abs($x - $from_x) + abs($y - $from_y) > $limit} {
    lassign [clock_lift [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}]] repeater_x repeater_y
    set repeater [clock_new_buffer ${name}r $repeater_x $repeater_y $input_net]
    lappend chain $repeater
    lappend ::clock_trunk_nets [clock_output_net $repeater]
    set input_net [clock_output_net $repeater]
  }
  set buffer [clock_new_buffer $name $x $y $input_net]
  lappend chain $buffer
  lappend ::clock_trunk_nets [clock_output_net $buffer]
  set region [expr {$::clock_region_size * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$x1 - $x0 <= $region && $y1 - $y0 <= $region} {
    return [list [list $buffer $box $sinks $chain]]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set axis 0
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set axis 1
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if {[lindex [clock_pin_location $sink] $axis] < $middle} {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  set output [clock_output_net $buffer]
  return [concat [clock_htree [lindex $halves 0] $low $output ${name}0 $chain] \
    [clock_htree [lindex $halves 1] $high $output ${name}1 $chain]]
}

# SINK GROUPS
# Sinks on one attachment point in one region are split across their longer spread until each group fits one
# buffer.
proc clock_split {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [clock_pin_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list clock_compare $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [clock_split [lrange $sorted $half end] $size]]
}

proc clock_compare {axis a b} {
  set pa [lindex [clock_pin_location $a] $axis]
  set pb [lindex [clock_pin_location $b] $axis]
  return [expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}]
}

proc clock_centroid {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [clock_pin_location $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# ATTACHMENT POINTS
# A sink hangs on a group buffer that one point of its region's chain drives: a trunk buffer above the tap, the
# tap, or a step of the tap's ladder, a row of buffers after the tap that delays the clock in even steps. Points
# are numbered from the root, so the tap of a region with chain length n is point n - 1.
proc clock_point_buffer {region point} {
  upvar #0 ::clock_ladders ladders
  lassign $region tap box sinks chain
  if {$point < [llength $chain]} {
    return [lindex $chain $point]
  }
  set step [expr {$point - [llength $chain] + 1}]
  set tap_name [$tap getName]
  if {![dict exists $ladders $tap_name $step]} {
    set input [clock_output_net [clock_point_buffer $region [expr {$point - 1}]]]
    # Each step sits two rows above the one before it (below the tap where the core ends above), so that no two
    # steps of a ladder share a rail. Laid along the tap's row, run r12's ladders drew 1.04 mW from the four rows
    # around y = 89 um, where a row's mean is 0.11 mW, and gave the worst static drop of its sign-off (run r12s).
    lassign [$tap getLocation] x y
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rise [expr {2 * $step * $row_height}]
    if {$y + $rise + $row_height > [[$block getCoreArea] yMax]} {
      set rise [expr {-$rise}]
    }
    set buffer [clock_new_buffer "${tap_name}_step$step" [expr {$x + $step * 1000}] [expr {$y + $rise}] $input]
    dict set ladders $tap_name $step $buffer
  }
  return [dict get $ladders $tap_name $step]
}

proc clock_connect_group {region point sinks} {
  set source [clock_point_buffer $region $point]
  set input [clock_output_net $source]
  lassign [clock_centroid $sinks] x y

  # A group beside a macro whose point lies beyond the macro's edges sits above the macros, as the zone
  # buffers of local trees do.
  lassign [clock_pin_location [clock_output $source]] source_x source_y
  set zone [clock_zone $x $y]
  if {$zone ne "free" && ($source_x < [lindex $zone 2] || $source_x > [lindex $zone 3])} {
    lassign [clock_zone_point $sinks] x y
  }
  set name "[[lindex $region 0] getName]_point${point}_[incr ::clock_group_count]"
  set buffer [clock_new_buffer $name $x $y $input]
  set net [clock_output_net $buffer]
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
    $sink connect $net
  }
  return $buffer
}

# A sink's group arrival is the mean over the registers below it.
proc clock_group_arrival {sink} {
  set total 0.0
  set registers [dict get $::clock_below $sink]
  foreach register $registers {
    set total [expr {$total + [clock_arrival $register]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc clock_output_arrival {buffer} {
  return [clock_arrival [clock_output $buffer]]
}

# GROUPS
# Builds every region's groups from the points in ::clock_point, after removing the old groups.
proc clock_build_groups {regions} {
  foreach group $::clock_groups {
    set net [clock_output_net $group]
    [$group findITerm A] disconnect
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $group
  }
  set ::clock_groups {}
  set highest {}
  foreach region $regions {
    lassign $region tap box sinks chain
    set points {}
    foreach sink $sinks {
      dict lappend points [dict get $::clock_point $sink] $sink
    }
    foreach point [lsort -integer [dict keys $points]] {
      foreach zone [clock_zone_parts [dict get $points $point]] {
        foreach part [clock_split $zone $::clock_group_size] {
          lappend ::clock_groups [clock_connect_group $region $point $part]
        }
      }
    }
    dict set highest [$tap getName] [expr {[tcl::mathfunc::max {*}[dict keys $points]] - [llength $chain] + 1}]
  }

  # Ladder steps beyond the last one in use
  dict for {tap steps} $::clock_ladders {
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      if {$step <= [dict get $highest $tap]} break
      set buffer [dict get $steps $step]
      set net [clock_output_net $buffer]
      [$buffer findITerm A] disconnect
      [clock_output $buffer] disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $buffer
      dict unset ::clock_ladders $tap $step
    }
  }
}

# POINT CHOICE
# The arrivals at the output of every point of a region's chain. Steps not built yet are extrapolated by the
# ladder step.
proc clock_point_arrivals {region count} {
  lassign $region tap box sinks chain
  set arrivals {}
  foreach buffer $chain {
    lappend arrivals [clock_output_arrival $buffer]
  }
  set last [lindex $arrivals end]
  set tap_name [$tap getName]
  for {set step 1} {$step <= $count} {incr step} {
    if {[dict exists $::clock_ladders $tap_name $step]} {
      set last [clock_output_arrival [dict get $::clock_ladders $tap_name $step]]
    } else {
      set last [expr {$last + $::clock_step}]
    }
    lappend arrivals $last
  }
  return $arrivals
}

# A sink may take a trunk buffer above its tap only when that buffer lies within the attachment distance of the
# sink, so that no group buffer hangs on a long wire from the trunk. Returns the first point the sink may take.
proc clock_first_point {region sink} {
  lassign $region tap box sinks chain
  lassign [clock_pin_location $sink] x y
  set limit [expr {$::clock_attach_distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set point 0} {$point < [llength $chain] - 1} {incr point} {
    lassign [clock_pin_location [clock_output [lindex $chain $point]]] px py
    if {abs($px - $x) + abs($py - $y) <= $limit} {
      return $point
    }
  }
  return [expr {[llength $chain] - 1}]
}

proc clock_nearest {arrivals wanted {first 0}} {
  set best $first
  for {set point $first} {$point < [llength $arrivals]} {incr point} {
    if {abs([lindex $arrivals $point] - $wanted) < abs([lindex $arrivals $best] - $wanted)} {
      set best $point
    }
  }
  return $best
}

# A sink with port registers below it is judged by the middle of their arrivals, since only port registers
# have a limit against the mean.
proc clock_port_arrival {sink} {
  set ports [dict get $::clock_ports $sink]
  if {![llength $ports]} {
    return ""
  }
  set arrivals [lmap register $ports {clock_arrival $register}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# One balancing round: each sink moves to the point whose arrival best makes up its error against the
# registers' mean arrival, which the sign-off's port budgets count from.
proc clock_balance_round {regions {move 1}} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  set arrivals {}
  set judged {}
  foreach region $regions {
    foreach sink [lindex $region 2] {
      set arrival [clock_group_arrival $sink]
      dict set arrivals $sink $arrival
      set port_arrival [clock_port_arrival $sink]
      dict set judged $sink [expr {$port_arrival eq "" ? $arrival : $port_arrival}]
      set weight [llength [dict get $::clock_below $sink]]
      set total [expr {$total + $weight * $arrival}]
      incr count $weight
    }
  }
  set mean [expr {$total / $count}]

  set steps {}
  dict for {tap ladder} $::clock_ladders {
    set previous [[ord::get_db_block] findInst $tap]
    foreach step [lsort -integer [dict keys $ladder]] {
      set buffer [dict get $ladder $step]
      lappend steps [expr {[clock_output_arrival $buffer] - [clock_output_arrival $previous]}]
      set previous $buffer
    }
  }
  if {[llength $steps]} {
    set ::clock_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }

  set moved 0
  set worst 0.0
  set worst_sink {}
  set squares 0.0
  set before $::clock_point
  foreach region $regions {
    set points [clock_point_arrivals $region $::clock_ladder_limit]
    foreach sink [lindex $region 2] {
      set error [expr {[dict get $judged $sink] - $mean}]
      set squares [expr {$squares + [llength [dict get $::clock_below $sink]] * $error * $error}]
      if {abs($error) > $worst} {
        set worst [expr {abs($error)}]
        set worst_sink [clock_pin_name $sink]
      }
      set point [dict get $::clock_point $sink]
      set wanted [expr {[lindex $points $point] - $error}]
      set best [clock_nearest $points $wanted [clock_first_point $region $sink]]
      if {$move && $best != $point && abs([lindex $points $best] - $wanted) < abs($error) - $::clock_dead_band} {
        dict set ::clock_point $sink $best
        incr moved
      }
    }
  }
  set deviation [expr {sqrt($squares / $count)}]
  puts [format "clock balance: mean %.1f ps, ladder step %.1f ps, deviation %.1f ps, worst group %.1f ps at %s, %d sinks move" \
    $mean $::clock_step $deviation $worst $worst_sink $moved]
  return [list $deviation $moved $before]
}

# RAIL LOAD
# Clock buffers switch on every edge, and where several share one stretch of rail between two of the grid's rail
# taps (17.28 um apart; specification, section Power grid), their current adds up on those rails. With the
# ladders stacked, run r13's clock-tree stage still put 11 BUFx12f on its busiest stretch, on the row at
# y = 89.10 um, and three or more on 272 stretches. clock_spread moves each clock buffer beyond the limit on a stretch to the
# nearest row two, four or more rows up or down (rows two apart share no rail) whose stretch has room, at the same
# x, inside the core and off the macro keep-outs; the legalizer settles them. Buffers are taken in name order, so
# that runs repeat. It returns the number moved.
proc clock_spread {limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stretch [expr {round(17.28 * [$block getDbUnitsPerMicron])}]
  set count {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $::clock_buffer_master} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {($y - [$core yMin]) / $row_height}] [expr {($x - [$core xMin]) / $stretch}]]
    dict incr count $key
    lappend buffers [list [$inst getName] $inst $key]
  }
  set moved 0
  foreach entry [lsort -index 0 $buffers] {
    lassign $entry name inst key
    if {[dict get $count $key] <= $limit} {
      continue
    }
    lassign $key row column
    lassign [$inst getLocation] x y
    foreach step {2 -2 4 -4 6 -6 8 -8 10 -10 12 -12} {
      set target [expr {$row + $step}]
      set target_y [expr {[$core yMin] + $target * $row_height}]
      if {$target_y < [$core yMin] || $target_y + $row_height > [$core yMax]} {
        continue
      }
      set target_key [list $target $column]
      if {[dict exists $count $target_key] && [dict get $count $target_key] >= $limit} {
        continue
      }
      lassign [clock_legal_point $x $target_y] legal_x legal_y
      if {$legal_x != $x || $legal_y != $target_y} {
        continue
      }
      $inst setLocation $x $target_y
      dict incr count $key -1
      dict incr count $target_key
      incr moved
      break
    }
  }
  return $moved
}
