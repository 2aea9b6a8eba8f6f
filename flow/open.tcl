source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# The standard cells come first, so that the session works in their units (ps, fF).
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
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
read_sdc $::env(SDC_FUNC)

# PARASITICS
# M8 and M9 carry no resistance in the technology LEF, which stops drop analysis (PSM-0021). These are the
# extraction rules' values, and the database does not keep them, so every session sets them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
set_dont_use $dont_use
