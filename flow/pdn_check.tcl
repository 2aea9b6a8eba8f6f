# Connectivity of the supply grid: every shape of VDD and of VSS joins its net's straps (PSM-0040). A floating
# shape or an unconnected cell stops the check with an error. It reads the database that pdn.tcl wrote and
# changes nothing, so make runs it beside scan insertion and placement.
source $::env(FLOW_SCRIPTS)/settings.tcl
read_db $flow_dir/3_pdn.odb
check_power_grid -net VDD
check_power_grid -net VSS
