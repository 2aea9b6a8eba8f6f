source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# STITCHED NETS
# The chains' first and last nets run to the west edge, so they get buffered and legalized with the rest.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [$inst findITerm clk]
  }
}

# SRAM CLOCKS
# The lead of the SRAM clock pins over the registers is there for the macros' 50 ps input hold, which binds at
# FF, so it is set there, to which the launching register's clock-to-output adds. Points come in steps of about
# 10 ps at FF, so the aim is the middle of 50 to 60 ps. The lead is made of buffer delay and grows at the slower
# corners.
set sram_lead 55.0
set scene ff
set total 0.0
set count 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set total [expr {$total + [clock_scene_arrival $iterm $scene]}]
  incr count
}
set register_mean [expr {$total / $count}]
set sram_target [expr {$register_mean - $sram_lead}]
puts [format "Register clock arrival mean at %s %.1f ps over %d registers, SRAM target %.1f ps" $scene \
  $register_mean $count $sram_target]

# Points are the trunk's buffers, the region taps and their ladder steps, which drive no sink of their own.
set points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_trunk_* $name] && ![string match *_point* $name]} {
    lappend points $inst
  }
}
puts "[llength $points] trunk points"

# Each SRAM clock pin gets a buffer of its own beside it. The point is chosen four times, each aiming off by the
# error that the last choice left, and the closest choice stays.
proc choose_point {x y target points scene} {
  set best {}
  set best_cost 1e12
  foreach point $points {
    lassign [$point getLocation] point_x point_y
    set distance [expr {(abs($point_x - $x) + abs($point_y - $y)) / 1000.0}]
    set arrival [clock_scene_arrival [clock_output $point] $scene]
    set cost [expr {abs($arrival + 0.5 * $distance - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [clock_output_net $point]
    }
  }
  return $best
}

# An SRAM clock pin loads 25 fF, which a BUFx4f drives with 62 ps of slew at SS.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffers {}
foreach iterm $sram_pins {
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro [[$iterm getInst] getBBox]
  if {$pin_x > ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMax] + 1500}]
  } else {
    set x [expr {[$macro xMin] - 1500 - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  dict set aim $buffer [expr {$sram_target - 20.0}]
}
set best {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    lassign [$buffer getLocation] x y
    $input connect [choose_point $x $y [dict get $aim $buffer] $points $scene]
  }
  estimate_parasitics -placement
  foreach buffer $buffers iterm $sram_pins {
    set arrival [clock_scene_arrival $iterm $scene]
    set error [expr {$arrival - $sram_target}]
    dict set aim $buffer [expr {[dict get $aim $buffer] - $error}]
    if {![dict exists $best $buffer] || abs($error) < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list [[$buffer findITerm A] getNet] [expr {abs($error)}]]
    }
    set source [[[$buffer findITerm A] getNet] getName]
    puts [format "round %d: %s from %s, arrival %.1f ps, %.1f ps ahead of the register mean at %s" $round \
      [clock_pin_name $iterm] $source $arrival [expr {$register_mean - $arrival}] $scene]
  }
}

# The best round's point stays.
foreach buffer $buffers iterm $sram_pins {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $best $buffer] 0]
}
estimate_parasitics -placement
foreach buffer $buffers iterm $sram_pins {
  set arrival [clock_scene_arrival $iterm $scene]
  puts [format "%s from %s, arrival %.1f ps, %.1f ps ahead of the register mean at %s" [clock_pin_name $iterm] \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}] $scene]
}

# CONSTRAINTS AGAIN
# Port budgets follow the built tree's mean arrival, so the SDC is read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR AT SS AND FF
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_dir/9_cts.odb
