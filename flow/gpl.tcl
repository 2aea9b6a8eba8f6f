source $::env(FLOW_SCRIPTS)/open.tcl

# SLVT stays out of placement and design repair, and is left to timing repair in the next stage.
set_dont_use {*_ASAP7_75t_SL}

# TIE CELLS
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS AND FANOUT TREES
# Nets such as scan_en and the stall copies reach thousands of pins. Buffered by fanout before placement they form
# trees, while slew repair after placement strung them into chains of 40 buffers.
buffer_ports
repair_design -pre_placement

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
global_connect

write_db $flow_dir/5_gpl.odb
