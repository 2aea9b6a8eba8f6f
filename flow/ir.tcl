source $::env(FLOW_SCRIPTS)/open.tcl

# STATIC DROP ESTIMATE
# Placed cells, the flow's SDC and the default switching activity give each instance's power at SS. The sign-off
# ir check on the routed design decides; these figures are an estimate.
set_propagated_clock [all_clocks]
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# FEED POINTS
# The solver feeds a net over its pins, and the block's pins are its whole M9 straps. For the estimate, each
# net's pins become the feed points of the sign-off configuration's power table, 2 um squares on the straps.
set config [read [open $::env(SIGNOFF_CONFIG)]]
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set table ""
  regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $config -> table
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $table]
  if {[llength $points] == 0} {
    error "no feed points for $net_name in $::env(SIGNOFF_CONFIG)"
  }
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach {- x y} $points {
    odb::dbBox_create $pin $m9 [expr {round(($x - 1) * $dbu)}] [expr {round(($y - 1) * $dbu)}] \
      [expr {round(($x + 1) * $dbu)}] [expr {round(($y + 1) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: [expr {[llength $points] / 3}] feed points"
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $flow_dir/reports/ir_$net.csv
}
