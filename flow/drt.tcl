source $::env(FLOW_SCRIPTS)/open.tcl

# DETAILED ROUTE
set_propagated_clock [all_clocks]
# The layers are those of set_routing_layers in the session's setup, M2 to M7, with pin access on M1.
# DRT_END_ITER is the router's last round of search and repair, counted from 0 (-droute_end_iter 1 runs two
# rounds). At eight threads the first round alone took 1 h 43 min on this design (run r05).
# From the second round on, each round's violations are kept (11_drt_drc.rpt-<round>.rpt) for flow/drc_map.py.
# The router's own schedule rips up and reroutes every net in its first three rounds, which took 4 h 06 min of run
# r08's 4 h 46 min. DRT_SCHEDULE=repair keeps that for the first round only, and the later rounds rip up nets at a
# violation (rip-up mode 0), as in eco.tcl.
if {$::env(DRT_SCHEDULE) eq "repair"} {
  detailed_route -output_drc $flow_dir/reports/11_drt_drc.rpt -drc_report_iter_step 1 -single_step_dr -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 1 true
  puts "Route round 0: [drt::detailed_route_num_drvs] violations"
  set offsets {0 -2 -4 -1 -3 -5 -6}
  for {set round 1} {$round <= $::env(DRT_END_ITER) && [drt::detailed_route_num_drvs] > 0} {incr round} {
    drt::step_dr 7 [lindex $offsets [expr {$round % 7}]] 8 8 32 8 0.95 0 false
    puts "Route round $round: [drt::detailed_route_num_drvs] violations"
  }
  drt::step_end
} else {
  detailed_route -output_drc $flow_dir/reports/11_drt_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1
}

# FILL
# Rows are filled after routing, so that the router works on about 90,000 instances instead of 250,000. The
# decap cells are left out, because their M1 shapes could meet a routed neighbour's pin access; the filler cells
# hold only their rails. An SLVT cell's implant needs SLVT fill beside it, and an RVT cell RVT fill.
set route_fill [lsearch -all -inline -not -glob $fill_cells DECAP*]
filler_placement [concat $route_fill {*}[lmap vt {SL R} {lmap cell $route_fill {string map [list 75t_L 75t_$vt] $cell}}]]
check_placement -verbose
global_connect

# ANTENNAS
# The technology LEF has no antenna rules, so the check reports what it finds, which should be nothing.
check_antennas -report_file $flow_dir/reports/11_antennas.rpt

write_db $flow_dir/11_drt.odb
