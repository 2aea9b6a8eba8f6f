source $::env(FLOW_SCRIPTS)/open.tcl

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
