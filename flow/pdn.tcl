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
# The macro grid has M8 straps of its own where the core grid's would be, since pdngen keeps the core grid's off
# the macros. pdngen leaves out a bar's stack where it would meet an M8 strap of the other net.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains Core
add_pdn_stripe -grid macros -layer $lower_strap -width $lower_strap_width \
  -spacing [expr {$lower_strap_gap - $lower_strap_width}] -pitch $lower_strap_pitch -offset $lower_strap_offset
add_pdn_connect -grid macros -layers [list M4 $upper_strap] -max_columns 2 -cut_pitch $cut_pitch
add_pdn_connect -grid macros -layers $strap_layers -cut_pitch $cut_pitch

pdngen

# M8 BRIDGES
# pdngen ends each M8 strap at the last M9 strap of its grid, so the straps over a macro and those beside it do
# not meet. Each gap along a strap is filled where no shape of the other net lies within the M8 spacing.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer $lower_strap]
set dbu [$block getDbUnitsPerMicron]
set strap_height [expr {round($lower_strap_width * $dbu)}]
set clearance [expr {round(0.05 * $dbu)}]
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set blockers [dict create]
  foreach swire [[$block findNet $other_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] origin_x origin_y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            set y0 [expr {$origin_y + [$shape yMin]}]
            dict lappend blockers [expr {$y0 / $dbu}] [list [expr {$origin_x + [$shape xMin]}] $y0 \
              [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        for {set row [expr {[$box yMin] / $dbu}]} {$row <= [$box yMax] / $dbu} {incr row} {
          dict lappend blockers $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pieces [dict create]
  set net [$block findNet $net_name]
  set target [lindex [$net getSWires] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] == $strap_height} {
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set added 0
  set blocked 0
  dict for {y spans} $pieces {
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span left right
      if {$left > $reach} {
        set free 1
        set nearby {}
        for {set row [expr {$y / $dbu - 1}]} {$row <= $y / $dbu + 1} {incr row} {
          if {[dict exists $blockers $row]} {
            lappend nearby {*}[dict get $blockers $row]
          }
        }
        foreach blocker $nearby {
          lassign $blocker bx0 by0 bx1 by1
          if {$bx1 > $reach - $clearance && $bx0 < $left + $clearance
              && $by1 > $y - $clearance && $by0 < $y + $strap_height + $clearance} {
            set free 0
            break
          }
        }
        if {$free} {
          odb::dbSBox_create $target $m8 $reach $y $left [expr {$y + $strap_height}] STRIPE
          incr added
        } else {
          incr blocked
        }
      }
      set reach [expr {max($reach, $right)}]
    }
  }
  puts "M8 bridges on $net_name: $added added, $blocked blocked by the other net"
}

# RAIL END TAPS
# flow/rail_taps.tcl: a stack under every M9 strap of its net for each rail that ends at a macro.
source $::env(FLOW_SCRIPTS)/rail_taps.tcl
add_rail_end_taps $block

# V8 OVERLAPS
# Where an M9 strap crosses a macro's halo, pdngen can put a rail stack's V8 pair inside the M8 to M9 array of
# the same crossing, with cuts that overlap or stand closer than the V8 spacing (V8.W.1 in the deck). The rail
# stack's M8 landing lies on the M8 strap there, so the smaller array is removed and the larger one joins both.
set removed 0
set via_cuts [dict create]
foreach net_name {VDD VSS} {
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match "via8_9_*" [[$box getBlockVia] getName]]} {
        set via [$box getBlockVia]
        if {![dict exists $via_cuts $via]} {
          set offsets {}
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq "V8"} {
              lappend offsets [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
          dict set via_cuts $via $offsets
        }
        lassign [$box getViaXY] origin_x origin_y
        set cuts {}
        foreach offset [dict get $via_cuts $via] {
          lassign $offset x0 y0 x1 y1
          lappend cuts [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] \
            [expr {$origin_y + $y1}]]
        }
        lappend arrays [list $box $cuts]
      }
    }
  }
  set buckets [dict create]
  foreach array $arrays {
    lassign $array box
    dict lappend buckets "[expr {[$box xMin] / 2000}] [expr {[$box yMin] / 2000}]" $array
  }
  set spacing [expr {round(0.057 * $dbu)}]
  set doomed {}
  foreach array $arrays {
    lassign $array box cuts
    set column [expr {[$box xMin] / 2000}]
    set row [expr {[$box yMin] / 2000}]
    foreach key [list "[expr {$column - 1}] $row" "$column $row" "[expr {$column + 1}] $row" \
                   "$column [expr {$row - 1}]" "$column [expr {$row + 1}]"] {
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach other [dict get $buckets $key] {
        lassign $other other_box other_cuts
        if {$other_box eq $box || [llength $other_cuts] < [llength $cuts]} {
          continue
        }
        if {[llength $other_cuts] == [llength $cuts] && [$other_box getId] < [$box getId]} {
          continue
        }
        if {[$other_box xMin] >= [$box xMax] + $spacing || [$box xMin] >= [$other_box xMax] + $spacing
            || [$other_box yMin] >= [$box yMax] + $spacing || [$box yMin] >= [$other_box yMax] + $spacing} {
          continue
        }
        set clash 0
        foreach cut $cuts {
          foreach other_cut $other_cuts {
            if {$cut eq $other_cut} {
              continue
            }
            lassign $cut x0 y0 x1 y1
            lassign $other_cut u0 v0 u1 v1
            if {max($u0 - $x1, $x0 - $u1) < $spacing && max($v0 - $y1, $y0 - $v1) < $spacing} {
              set clash 1
              break
            }
          }
          if {$clash} {
            break
          }
        }
        if {$clash && [lsearch -exact $doomed $box] < 0} {
          lappend doomed $box
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "V8 arrays removed where they clashed with a larger one: $removed"

# The grid's connectivity check takes about a minute a net, so it runs in flow/pdn_check.tcl beside the later stages.
write_db $flow_dir/3_pdn.odb
