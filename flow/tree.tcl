source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the eight SRAMs on a macro tree of their own and clock them far from the registers.
# They are left out here and hung on the trunk in the next clock stage, where the fast corner is loaded.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

# BUILDER
# The builder makes the tree below every clock gate and the leaf clusters of the ungated registers. Its own top,
# from the port down to those, is replaced by the trunk below.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# LOCAL TREES
# The builder clusters registers up to its buffer's load, and some of its leaves reach across a macro, or sit
# far from their registers. Every leaf is kept within 30 um (half-perimeter), a little more than one macro
# channel, and every other net below the top sinks within 60 um, so that their wires stay short and direct when
# routed. Loads are first parted at the macro edges, so that no local net crosses a macro sideways.
set ::clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::clock_keepouts {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Zones beside the macros, and the height above their top at which a buffer joins them
set ::clock_zone_tiers [clock_zone_tiers]
set ::clock_zone_clearance [expr {2 * [$block getDbUnitsPerMicron]}]

set root_net [[$block findBTerm clk_core] getNet]
lassign [clock_top $root_net] sinks top
clock_shape_local $top 30.0 60.0

# Leaves of one top sink are evened out to its latest leaf in steps of one clock buffer, measured once.
lassign [clock_top $root_net] sinks top
estimate_parasitics -placement
clock_pad_leaves $sinks 18.0
estimate_parasitics -placement

# TOP SINKS
# Each top sink keeps the latency from its pin to its registers that it has now. The port registers below it
# are kept apart for the balance.
lassign [clock_top $root_net] sinks top
set port_registers [clock_port_registers {scan_en test_mode rst_core_n rst_reg_n}]
set ::clock_below {}
set ::clock_ports {}
set latency {}
foreach sink $sinks {
  set registers [clock_registers_below $sink]
  dict set ::clock_below $sink $registers
  dict set ::clock_ports $sink [lmap register $registers {
    expr {[dict exists $port_registers [$register getInst]] ? $register : [continue]}
  }]
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival $register]}]
  }
  dict set latency $sink [expr {$total / [llength $registers] - [clock_arrival $sink]}]
}
set latencies [dict values $latency]
puts [format "%d top sinks below %d buffers of the builder's top, latency below them %.1f to %.1f ps" \
  [llength $sinks] [llength $top] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

foreach sink $sinks {
  $sink disconnect
}
set top_nets {}
foreach inst $top {
  set net [clock_output_net $inst]
  if {$net ne ""} {
    lappend top_nets $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $top_nets {
  odb::dbNet_destroy $net
}

# TRUNK
# The root buffer sits at the clock pin, and its net runs to the centre of the core, where the H-tree starts.
set pin [[$block findBTerm clk_core] getBBox]
set root [clock_new_buffer clk_trunk_root [$pin xCenter] [$pin yCenter] $root_net]
set ::clock_trunk_nets [list [clock_output_net $root]]
set ::clock_region_size 40.0
set ::clock_repeater_distance 50.0
set core [$block getCoreArea]
set regions [clock_htree [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $sinks \
  [clock_output_net $root] clk_trunk_ [list $root]]
puts "[llength $regions] region taps"

# FIRST POINTS
# From the trunk's own arrivals, each sink takes the point that brings its registers to the target: the
# earliest target that every sink can reach, and no earlier than the one that puts the typical sink two ladder
# steps after its tap, so that it can move either way in fine steps.
set ::clock_step 18.0
set ::clock_ladder_limit 16                 ;# ten left leaf buffers in the corner regions 33 ps early
set ::clock_dead_band 3.0
set ::clock_group_size 12
set ::clock_attach_distance 40.0
set ::clock_ladders {}
set ::clock_groups {}
set ::clock_group_count 0
set group_delay 20.0
estimate_parasitics -placement
set reach {}
set typical {}
foreach region $regions {
  set points [clock_point_arrivals $region 0]
  foreach sink [lindex $region 2] {
    set first [clock_first_point $region $sink]
    lappend reach [expr {[lindex $points $first] + $group_delay + [dict get $latency $sink]}]
    lappend typical [expr {[lindex $points end] + 2 * $::clock_step + $group_delay + [dict get $latency $sink]}]
  }
}
set typical [lsort -real $typical]
set target [expr {max([tcl::mathfunc::max {*}$reach], [lindex $typical [expr {[llength $typical] / 2}]])}]
puts [format "clock target %.1f ps" $target]
set ::clock_point {}
foreach region $regions {
  set points [clock_point_arrivals $region $::clock_ladder_limit]
  foreach sink [lindex $region 2] {
    set wanted [expr {$target - $group_delay - [dict get $latency $sink]}]
    dict set ::clock_point $sink [clock_nearest $points $wanted [clock_first_point $region $sink]]
  }
}
clock_build_groups $regions
detailed_placement

# BALANCING
# Each round is measured on legal places. Moves can upset the groups they leave and join, so the rounds stop
# when none is left or after eight, and the round with the least deviation over the registers is kept. The worst
# group is no measure here, since a deep local tree can leave one group where no point reaches.
set best_deviation 1e9
for {set round 0} {$round < 8} {incr round} {
  lassign [clock_balance_round $regions] deviation moved before
  if {$deviation < $best_deviation} {
    set best_deviation $deviation
    set best_points $before
  }
  if {!$moved} break
  clock_build_groups $regions
  detailed_placement
}
if {$moved} {
  set ::clock_point $best_points
  clock_build_groups $regions
  detailed_placement
}

# RAIL LOAD
# At most two clock buffers on a stretch of rail between two taps (flow/clock_trunk.tcl, clock_spread); the
# balance is measured again after the moves.
puts "clock buffers moved off crowded rails: [clock_spread 2]"
detailed_placement
clock_balance_round $regions 0

# NON-DEFAULT RULE
# Trunk nets run up to a quarter of the core long, so they get double spacing. Wider wires would break the
# width tables of M4 to M7.
create_ndr -name clock_trunk -spacing *2 -width *1
foreach net $::clock_trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

write_db $flow_dir/7_tree.odb
