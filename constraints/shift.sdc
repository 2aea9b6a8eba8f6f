# CLOCKS
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# SHIFT
# test_mode drives no logic and needs no case analysis. The flow leaves scan_en free as well: OpenSTA passes no
# clock edge through an ICG whose test enable is held at 1, so the gated registers would go untimed and unrepaired.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 1 for the whole shift, and sign-off holds it there.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# CLK_CORE: FUNCTIONAL PORTS
# In shift every port has 40% of the period.
set core_in [get_ports {prim_valid prim_data[*] attr_valid attr_data[*] rast_ready ring_rd_valid ring_rd_addr[*]
  launch_valid launch_tag[*] release_valid release_tag[*] pt_in[*]}]
set core_out [get_ports {prim_ready attr_ready rast_valid rast_data[*] rast_last ring_rd_ready ring_rd_rvalid
  ring_rd_rdata[*] launch_ready release_ready pt_out[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# CLK_CORE: SCAN
set scan_core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 4000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# CLK_REG: REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 4000 $register_in
set_input_delay {*}$reg -min 0 $register_in
set_output_delay {*}$reg -max 4000 $register_out
set_output_delay {*}$reg -min 0 $register_out

# CLK_REG: SCAN
set_input_delay {*}$reg -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous and reach only the clear pins of their reset synchronizers, which also drop the
# ready and valid outputs at once. The assertion keeps the bound of the functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The removal check of an asynchronous reset is cut: the synchronizer releases it on its own clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CROSSINGS
# The clocks stay asynchronous in shift, and the synchronizers' first stages are no scan flops, so the crossings
# keep the bounds of the functional mode. The request enters the core through a two-flop synchronizer, and one
# core period bounds its first stage.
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
