source $::env(FLOW_SCRIPTS)/views_open.tcl

# CONSTRAINTS WITHOUT DRIVERS
# The mode as sign-off times it, on the built tree and with scan_en held by case analysis. The model would count
# an input's driving cell into every arc from that port, the clock's included, and the top level adds its own
# drivers, so the SDC is read with set_driving_cell switched off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# MODEL
# Release 1.0's model, kept only for make views-check-stock: one arc per pin from the longest path, no derates.
set name psu_[string tolower $corner]
write_timing_model -library_name $name -cell_name psu $::env(MODEL_OUT)
