source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# STITCHED NETS
# The chains' first and last nets run to the west edge, so they get buffered and legalized with the rest.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [$inst findITerm clk]
  }
}

# SRAM CLOCKS
# The SRAM clock pins are aimed 60 ps ahead of the registers' mean arrival, so that the macros' 50 ps input hold
# is met without buffers.
set total 0.0
set count 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]
set histogram {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  dict incr histogram [expr {int([get_property $pin arrival_max_rise] / 25) * 25}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "arrival %4d ps to %4d ps: %5d registers" $bin [expr {$bin + 25}] [dict get $histogram $bin]]
}
set sram_target [expr {$register_mean - 60.0}]
puts [format "Register clock arrival mean %.1f ps over %d registers, SRAM target %.1f ps" \
  $register_mean $count $sram_target]

# Taps are the nets of the ungated tree, from the clock port through buffers only.
set taps {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne ""} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "[llength $taps] tap nets on the ungated tree"

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside it, so that its load and wire leave the tap net's other
# sinks alone. The tap is chosen four times, each aiming off by the error that the last choice left, and the
# closest choice stays.
proc choose_tap {x y target taps} {
  set best {}
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set cost [expr {abs($arrival + 0.5 * $distance - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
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
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    lassign [$buffer getLocation] x y
    $input connect [choose_tap $x $y [dict get $aim $buffer] $taps]
  }
  estimate_parasitics -placement
  foreach buffer $buffers iterm $sram_pins {
    set name [[$iterm getInst] getName]/clk
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set error [expr {$arrival - $sram_target}]
    dict set aim $buffer [expr {[dict get $aim $buffer] - $error}]
    if {![dict exists $best $buffer] || abs($error) < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list [[$buffer findITerm A] getNet] [expr {abs($error)}]]
    }
    puts [format "round %d: %s from %s, arrival %.1f ps, %.1f ps ahead of the register mean" $round $name \
      [[[$buffer findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
  }
}

# The best round's tap stays.
foreach buffer $buffers iterm $sram_pins {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $best $buffer] 0]
}
estimate_parasitics -placement
foreach buffer $buffers iterm $sram_pins {
  set name [[$iterm getInst] getName]/clk
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "%s from %s, arrival %.1f ps, %.1f ps ahead of the register mean" $name \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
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
