source $::env(FLOW_SCRIPTS)/open.tcl

# GLOBAL ROUTE
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/10_congestion.rpt -verbose

# TIMING REPAIR AT SS AND FF
# Each repair is followed by legalization and the rerouting of the nets that it moved. The design repair keeps 10%
# of slew and capacitance in hand for extraction: in run r14 a BUFx5 driving 65 sinks over 14 x 34 um left this
# repair at 320.4 ps against the 320 ps limit on the global router's estimates, and extraction of the detailed
# route read 344.7 ps (+7.6%) on the same pin, 30 pins over the limit, which no swap on the routed design cleared.
set route_slew_margin 10            ;# percent
set route_cap_margin 10             ;# percent
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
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
