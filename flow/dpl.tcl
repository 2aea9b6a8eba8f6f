source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]

# PASS-THROUGH STAGES
# Nothing pulls the pass-through stages to their edges, so each flop is moved beside its pin, stage 1 into the
# east strip and stage 2 (named after pt_out by synthesis) into the west strip, and legalized there. Regions
# would hold them, but global placement diverged with them and legalization failed on 2,013 other cells.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set band_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set band_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set east [expr {[tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]] + $halo}]
set west [expr {[tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]] - $halo}]
set core [$block getCoreArea]
# Legalization moved 4 of 544 flops up to two rows north of the band when they were put one row below its top
# (run r05), so the strips end ten rows below it.
set top_margin [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {stage port left right} [list stage_east pt_in $east [$core xMax] pt_out pt_out [$core xMin] $west] {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp [format {^u_passthrough\.%s\\?\[(\d+)} $stage] [$inst getName] -> bit]} {
      continue
    }
    set pin_y [[[$block findBTerm "$port\[$bit\]"] getBBox] yCenter]
    $inst setLocation [expr {($left + $right) / 2}] [expr {min(max($pin_y, $band_bottom), $band_top - $top_margin)}]
    incr count
  }
  puts "u_passthrough.$stage: $count flops moved"
}

# STALE INPUT BUFFERS
# Global placement leaves stage 1 near the middle of the die, and design repair after it buffers each pt_in net
# out to it. Once the flops sit at their pins, those buffers lead every input about 180 um west and back over the
# macro band (run r09), so the chain between the input buffer and the flop comes out.
set stale {}
foreach inst [$block getInsts] {
  if {![string match {u_passthrough.stage_east*} [$inst getName]]} {
    continue
  }
  # Until the chains are stitched, a flop's scan input shares the net of its data input.
  set sink $inst
  set net [[$inst findITerm D] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set drivers {}
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm getInst] ne $sink} {
        lappend others $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $others] > 0 || ![string match {BUF*} [[[lindex $drivers 0] getMaster] getName]]} {
      break
    }
    set sink [lindex $drivers 0]
    set input [lindex [lmap iterm [$sink getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    # The port's own buffer stays.
    if {[llength [$input getBTerms]] > 0} {
      break
    }
    lappend stale [$sink getName]
    set net $input
  }
}
puts "u_passthrough.stage_east: [llength $stale] buffers between input buffer and flop removed"
# Called with no instance, remove_buffers takes out every buffer of the design.
if {[llength $stale] > 0} {
  remove_buffers {*}$stale
}
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# SLVT is allowed here only, where a path needs it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/6_dpl.odb
