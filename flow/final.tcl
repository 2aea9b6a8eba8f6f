source $::env(FLOW_SCRIPTS)/open.tcl

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
