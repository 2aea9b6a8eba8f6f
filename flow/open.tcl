source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# The standard cells come first, so that the session works in their units (ps, fF). From the clock tree on,
# timing repair sees both corners. The SRAMs have one view, which serves both.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "ss ff"} {
  define_corners ss ff
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}
set stage_input $flow_dir/$::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design psu
} else {
  read_db $stage_input
}
# After the tree, port budgets follow its mean arrival and the clocks are propagated.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)

# PARASITICS
# M8 and M9 carry no resistance in the technology LEF, which stops drop analysis (PSM-0021). These are the
# extraction rules' values, and the database does not keep them, so every session sets them.
source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7, whose rules give about 19.
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
set_dont_use $dont_use
