source $::env(FLOW_SCRIPTS)/open.tcl

# DETAILED ROUTE
set_propagated_clock [all_clocks]
# The layers are those of set_routing_layers in the session's setup, M2 to M7, with pin access on M1.
# DRT_END_ITER is the router's last round of search and repair, counted from 0 (-droute_end_iter 1 runs two
# rounds). At eight threads the first round alone took 1 h 43 min on this design (run r05).
detailed_route -output_drc $flow_dir/reports/11_drt_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so the check reports what it finds, which should be nothing.
check_antennas -report_file $flow_dir/reports/11_antennas.rpt

write_db $flow_dir/11_drt.odb
