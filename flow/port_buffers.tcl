# OUTPUT PORT BUFFERS
# Every output port is driven by a buffer of its own that drives nothing else, so that the port's load and slew stay
# off the logic (sign-off's port_buffers item). buffer_ports in gpl.tcl buffers every output but the scan outputs,
# which the RTL ties low until chains.py hands each one the last flop of its chain. buffer_output_ports finds each
# output port whose net has any driver but a buffer, or any other load, puts a buffer between that net and the port,
# and places it at the port inside the core, for the next legalization to settle. It returns the ports that it
# buffered. chains.py calls it after stitching, and eco.tcl on the routed design, where it must find nothing once
# the chains carry their buffers. The cell is the one that buffer_ports chose for the other outputs.
# unbuffered_output_ports returns those ports and changes nothing.
proc unbuffered_output_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "unbuffered_output_ports: output [$bterm getName] has no net"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set iterm [lindex $iterms 0]
      if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
    }
    lappend found $bterm
  }
  return $found
}

proc buffer_output_ports {{master_name BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "buffer_output_ports: no cell $master_name"
  }
  set core [$block getCoreArea]
  set added {}
  foreach bterm [unbuffered_output_ports] {
    set net [$bterm getNet]
    set base [string map {[ _ ] _} [$bterm getName]]
    if {[$block findNet ${base}_port] ne "NULL" || [$block findInst ${base}_port_buffer] ne "NULL"} {
      error "buffer_output_ports: ${base}_port or ${base}_port_buffer exists already"
    }
    set port_net [odb::dbNet_create $block ${base}_port]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$bterm getName]
  }
  global_connect
  return $added
}
