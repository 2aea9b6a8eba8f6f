source $::env(FLOW_SCRIPTS)/settings.tcl
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# SUPPLY PINS ON M8
# The grid declares its supply pins on M9. Where a net has none on M8, its M8 straps become pins as well, so that
# the top level can join the block on either layer. Only this session's copy of the database changes.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {"M8" in $layers} continue
  set pin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
      if {[[$wire getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr straps
    }
  }
  if {!$straps} {
    error "$net_name has no M8 strap to make a pin of"
  }
  $pin setPlacementStatus FIRM
  puts "VIEWS $net_name: $straps M8 straps added as pins"
}

# ABSTRACT
# Every layer that holds a shape is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $views_dir/psu.lef

# NETLISTS
# The plain netlist leaves out every cell without a signal pin (fill, decap and taps). The other keeps them all,
# with their supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/psu.v
write_verilog -include_pwr_gnd $views_dir/psu_pg.v

# LAYOUT FOR THE GDS
write_def $views_dir/work/psu.def
