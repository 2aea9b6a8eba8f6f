source $::env(FLOW_SCRIPTS)/open.tcl

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_cells {*}[lmap vt {SL R} {lmap cell $fill_cells {string map [list 75t_L 75t_$vt] $cell}}]] \
  $flow_dir/final.v
