source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the eight SRAMs on a macro tree of their own and clock them far from the registers.
# They are left out and hung on the register tree afterwards, at a point that clocks them ahead of it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

write_db $flow_dir/7_tree.odb
