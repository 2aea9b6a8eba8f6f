# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# CLK_CORE: DISTRIBUTOR
set distributor_in [get_ports {prim_valid prim_data[*] attr_valid attr_data[*]}]
set distributor_out [get_ports {prim_ready attr_ready}]
set_input_delay {*}$core -max 400 $distributor_in
set_input_delay {*}$core -min 0 $distributor_in
set_output_delay {*}$core -max 400 $distributor_out
set_output_delay {*}$core -min 0 $distributor_out

# CLK_CORE: RASTERIZER
set rasterizer_in [get_ports rast_ready]
set rasterizer_out [get_ports {rast_valid rast_data[*] rast_last}]
set_input_delay {*}$core -max 400 $rasterizer_in
set_input_delay {*}$core -min 0 $rasterizer_in
set_output_delay {*}$core -max 400 $rasterizer_out
set_output_delay {*}$core -min 0 $rasterizer_out

# CLK_CORE: RING READ
set ring_in [get_ports {ring_rd_valid ring_rd_addr[*]}]
set ring_out [get_ports {ring_rd_ready ring_rd_rvalid ring_rd_rdata[*]}]
set_input_delay {*}$core -max 550 $ring_in
set_input_delay {*}$core -min 0 $ring_in
set_output_delay {*}$core -max 550 $ring_out
set_output_delay {*}$core -min 0 $ring_out

# CLK_CORE: LAUNCH AND RELEASE
set launch_in [get_ports {launch_valid launch_tag[*] release_valid release_tag[*]}]
set launch_out [get_ports {launch_ready release_ready}]
set_input_delay {*}$core -max 500 $launch_in
set_input_delay {*}$core -min 0 $launch_in
set_output_delay {*}$core -max 500 $launch_out
set_output_delay {*}$core -min 0 $launch_out

# CLK_CORE: PASS-THROUGH
set_input_delay {*}$core -max 450 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# CLK_CORE: SCAN
# Chain 15 is the clk_reg chain.
set scan_core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 400 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# scan_en is 0 in functional operation, and sign-off holds it there (test_mode drives no logic). The flow leaves it
# free, so that the shift paths into the scan inputs get hold repair, but skips its setup: it changes only while the
# clocks run at the shift rate, where the shift mode times it.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# CLK_REG: REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 1600 $register_in
set_input_delay {*}$reg -min 0 $register_in
set_output_delay {*}$reg -max 1600 $register_out
set_output_delay {*}$reg -min 0 $register_out

# CLK_REG: SCAN
set_input_delay {*}$reg -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous and reach only the clear pins of their reset synchronizers, which also drop the
# ready and valid outputs at once. The assertion is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The removal check of an asynchronous reset is cut: the synchronizer releases it on its own clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CROSSINGS
# Each access crosses by a four-phase handshake. The request enters the core through a two-flop synchronizer,
# and one core period bounds its first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins {u_regs.u_request_sync.sync_stage1*/D}]
# A synchronizer's first stage samples asynchronous data by design, so its hold check is cut.
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {u_regs.u_request_sync.sync_stage1*/D}]

# The acknowledge returns to the register port through a two-flop synchronizer, bounded like the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_reg_port.u_acknowledge_sync.sync_stage1*/D}]
# A synchronizer's first stage samples asynchronous data by design, so its hold check is cut.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_reg_port.u_acknowledge_sync.sync_stage1*/D}]

# Address, direction and write data stay in the port registers while the request is up, and the core reads them
# two core edges after the request's first stage samples it. One core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_reg_port.held_we* u_reg_port.held_addr* u_reg_port.held_wdata*}] -to [get_clocks clk_core]
# The held registers do not change while the core reads them, so no hold check applies.
set_false_path -hold -from [get_cells {u_reg_port.held_we* u_reg_port.held_addr* u_reg_port.held_wdata*}] -to [get_clocks clk_core]

# The read data register holds from the core's acknowledge until the next access, and the port samples it two
# register edges after the acknowledge's first stage. One core period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regs.held_rdata*}] -to [get_clocks clk_reg]
# The read data does not change while the port samples it, so no hold check applies.
set_false_path -hold -from [get_cells {u_regs.held_rdata*}] -to [get_clocks clk_reg]
