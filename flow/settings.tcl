set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]
foreach corner {SS FF} {
  set libs {}
  # The kit has two releases of the RVT SIMPLE cells at FF (211120 and 250407); the first, which sign-off reads, is
  # taken, since two libraries of one cell disagree on arcs.
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  set corner_libs($corner) $libs
}
set slow_libs $corner_libs(SS)
set fast_libs $corner_libs(FF)

# Cells the flow never picks: the platform's own list, DFFHQx4 (no scan twin) and the latches. RVT is there only for
# the ECO stage, which swaps an LVT cell for its RVT twin to slow a hold path without new wires.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}

# FLOORPLAN
set utilization 0.54               ;# starting utilization of the frozen outline
set core_width 295.92
set core_height 147.96
set core_margin 2.16               ;# a multiple of the row height and of the M4 pitch
set channel_minimum 12.0           ;# between the pin sides of a macro pair
set strip_minimum 14.0             ;# west and east strips
set ring_control_width 20.304
set macro_halo 1.0
set tap_distance 25
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set rail_layers {M1 M2}
set strap_layers {M8 M9}
set pin_layer_horizontal_edge M5   ;# north and south
set pin_layer_vertical_edge M4     ;# east and west
set pin_layer_pass_through M6

# SCAN
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_chains 16
set scan_register_chain 15          ;# the clk_reg chain

# POWER GRID
set rail_width 0.018
set upper_strap_width 2.0
set upper_strap_pitch 8.64          ;# one VDD and one VSS M9 strap in each pitch
set upper_strap_offset 2.16
set rail_tap_pitch 17.28            ;# every second M9 strap of a net has stacks down to the rails
set lower_strap_width 0.40          ;# below 0.5 um, where M8 spacing grows to 0.5 um
set lower_strap_pitch 2.16          ;# one VDD and one VSS M8 strap every eight rows
set lower_strap_gap 0.81            ;# centre to centre, an odd number of rows, so each strap lies on its own net's rail
set lower_strap_offset 0.54         ;# pdngen puts VSS first: its strap centred on the second VSS rail, VDD 0.81 um above

# Flops that stay plain: the reset synchronizers (no scan flop has an asynchronous clear) and the first stage of
# each clock-domain synchronizer, which no chain may end on.
set scan_keep_patterns {{^u_(core|reg)_reset\.} {\.u_[a-z_]+_sync\.sync_stage1}}

# PLACEMENT
set placement_density 0.62

# TIMING REPAIR
# Hold repair at the clock tree holds the global-route stage's margin. With 10 ps there, the global-route stage's
# hold repair on the router's estimates ran on one thread for about 50 minutes for 2,988 buffers (run r10), where
# the clock-tree stage's had placed 9,352 in minutes.
set hold_margin 15.0               ;# ps

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
