source $::env(FLOW_SCRIPTS)/open.tcl

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_cells [lmap cell $fill_cells {string map {75t_L 75t_SL} $cell}]] \
  $flow_dir/final.v
