# ENDPOINT SLACK
# Worst setup slack at SS and worst hold slack at FF of every endpoint, in the flow's own session: SS and FF loaded
# together, the functional constraints as the flow reads them (scan_en free), clocks propagated. A global-routed
# database is timed on the global router's estimates; a routed one on the SPEF that SLACK_SPEF names (the ECO stage's
# extraction, 11_drt.spef). scripts/margins.py compares two such tables (specification, section Timing margins).
# Each line: check, endpoint pin, slack in ps, startpoint pin. The session stops if either check has no endpoint.
source $::env(FLOW_SCRIPTS)/open.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SLACK_SPEF)
  }
  set source "extracted ($::env(SLACK_SPEF))"
} else {
  estimate_parasitics -global_routing
  set source "global-route estimates"
}
set out [open $::env(SLACK_OUT) w]
puts $out "# [file tail $::env(STAGE_INPUT)], $source"
foreach {check side corner} {setup max ss hold min ff} {
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "no $check endpoint at $corner"
  }
  foreach end $ends {
    puts $out [format "%s\t%s\t%.2f\t%s" $check [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]]]
  }
  puts "$check at $corner: [llength $ends] endpoints"
}
close $out
