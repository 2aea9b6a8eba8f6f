source $::env(FLOW_SCRIPTS)/open.tcl

# GLOBAL ROUTE
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/10_congestion.rpt -verbose

# TIMING REPAIR AT SS AND FF
# Each repair is followed by legalization and the rerouting of the nets that it moved.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/10_congestion_design.rpt

# The margins cover what extraction takes from the global router's estimates (the specification's timing
# margins): 30 ps of setup and 15 ps of hold.
set route_setup_margin 30.0
set route_hold_margin 15.0
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/10_congestion_timing.rpt

check_placement -verbose
global_connect

write_db $flow_dir/10_grt.odb
write_guides $flow_dir/10_grt.guide
