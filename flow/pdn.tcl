source $::env(FLOW_SCRIPTS)/settings.tcl
read_db $flow_dir/2_2_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS TO M9
# Each rail reaches every second M9 strap of its net through a via stack two cuts wide, so that a stack leaves most
# vertical tracks of M3, M5 and M7 under the strap free for signals. No straps on M3 to M7. pdngen's default cut
# pitch puts V6 cuts 34 nm apart where the rules want 45, and V8 arrays break the GDS check, so every stack and
# the M8 to M9 vias use a cut pitch of 114 nm.
set cut_pitch {0.114 0.114}
lassign $rail_layers lower_rail upper_rail
lassign $strap_layers lower_strap upper_strap
define_pdn_grid -name rails -voltage_domains Core -pins $upper_strap
add_pdn_stripe -grid rails -layer $lower_rail -width $rail_width -followpins
add_pdn_stripe -grid rails -layer $upper_rail -width $rail_width -followpins
add_pdn_stripe -grid rails -layer $upper_strap -width $upper_strap_width \
  -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] -pitch $rail_tap_pitch -offset $upper_strap_offset
add_pdn_connect -grid rails -layers [list $lower_rail $upper_rail]
add_pdn_connect -grid rails -layers [list $upper_rail $upper_strap] -max_columns 2 -cut_pitch $cut_pitch

# M8 MESH
# The M8 straps lie on rails of their own net and are narrow enough to pass between the other net's stacks, which
# land on M8 0.27 um away. Wider straps would be cut at every such stack, as in run r06.
define_pdn_grid -name mesh -voltage_domains Core
add_pdn_stripe -grid mesh -layer $lower_strap -width $lower_strap_width \
  -spacing [expr {$lower_strap_gap - $lower_strap_width}] -pitch $lower_strap_pitch -offset $lower_strap_offset
add_pdn_stripe -grid mesh -layer $upper_strap -width $upper_strap_width \
  -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] -pitch $upper_strap_pitch -offset $upper_strap_offset
add_pdn_connect -grid mesh -layers $strap_layers -cut_pitch $cut_pitch

# MACROS
# The macros' supply pins are horizontal M4 bars across their whole width, joined to each M9 strap above them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains Core
add_pdn_connect -grid macros -layers [list M4 $upper_strap] -max_columns 2 -cut_pitch $cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_pdn.odb
