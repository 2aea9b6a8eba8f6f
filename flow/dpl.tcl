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
