# RAIL END TAPS
# A rail that ends at a macro would hang from a single stack up to 17 um from its end, where the clock buffers of
# run r06 saw the worst drop. Such rails get a stack under every M9 strap of their net, each a copy of a stack
# that pdngen built on a rail at the same height.
#
# A column counts as tapped only where a via leaves the rail upwards (its bottom layer is the upper rail layer).
# On the rails that carry an M8 strap of their own net, one rail in four, the mesh's M8 to M9 via at every strap
# crossing sits at the rail's height too, and an earlier version took it for a stack: those rails kept the single
# stack that pdngen gave them. In run r12's sign-off they hung from it across the 18 um channel between the ring
# macros at x = 247 and 267 um, with up to 22.6 mV of static drop at the far end against 6 to 8 mV on the rails
# beside them. A copied via is left out where the same via already sits at that place (such as the mesh's).
#
# A rail that runs the core's whole width has the same trouble at its ends. The rails grid taps every second M9
# strap of a net, from the first strap of each net on: VSS at x = 4.32 to 298.08 um, VDD at 8.64 to 285.12 um,
# so each VDD rail hung 13 um from its last stack to the core's east edge at 298.08 um, against at most 4.3 um
# for VSS. Run r15's sign-off read its worst static drop there, VDD 3.2086% (22.5 mV) at a clock buffer at
# x = 297.27 um, 12.2 um past the last VDD stack, while VSS, tapped at the edge, stayed within 3%. A rail carrying
# the load of a length L from one end drops w L^2 / 2, against w S^2 / 8 between two stacks S apart: 84 against
# 37 (in units of w, um^2) for L = 13 and S = 17.28 um. A whole-width rail therefore gets a stack under each M9
# strap of its net that lies between its outermost stack and its end (the VDD strap at 293.76 um).
#
# Used by flow/pdn.tcl; the caller passes the block and the settings of flow/settings.tcl are in scope.
proc add_rail_end_taps {block} {
  global core_width upper_strap_width strap_layers rail_layers
  set upper_strap [lindex $strap_layers 1]
  set dbu [$block getDbUnitsPerMicron]
  set upper_rail [lindex $rail_layers 1]
  set core_span [expr {round($core_width * $dbu)}]
  set strap_width [expr {round($upper_strap_width * $dbu)}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    set rails {}
    set stacks [dict create]
    set pads [dict create]
    set placed [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          dict lappend stacks $y [list $x $box $swire]
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            dict set placed "[$via getName] $x $y" 1
          }
        } elseif {[[$box getTechLayer] getName] eq $upper_strap && [$box getDX] == $strap_width} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[[$box getTechLayer] getName] eq $upper_rail && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          dict lappend pads [expr {([$box yMin] + [$box yMax]) / 2}] \
            [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
        }
      }
    }
    set columns [lsort -integer -unique $columns]
    set added 0
    set stacks_added 0
    set rails_tapped 0
    set whole_tapped 0
    foreach rail $rails {
      lassign $rail left right y
      if {![dict exists $stacks $y]} {
        continue
      }
      set whole [expr {$right - $left >= $core_span}]
      # Tapped columns on this rail, and the stack to copy: the vias of the first column at this height that
      # has a stack, on this rail or on another one.
      set reference {}
      set tapped {}
      foreach entry [dict get $stacks $y] {
        lassign $entry x box
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $upper_rail} {
          if {$x > $left && $x < $right} {
            lappend tapped $x
          }
          if {$reference eq ""} {
            set reference $x
          }
        }
      }
      if {$reference eq "" || ($whole && $tapped eq "")} {
        continue
      }
      # A whole-width rail keeps pdngen's stacks in between and gets stacks only beyond its outermost ones.
      set inner_left [expr {$whole ? [tcl::mathfunc::min {*}$tapped] : $right}]
      set inner_right [expr {$whole ? [tcl::mathfunc::max {*}$tapped] : $left}]
      set before $added
      foreach column $columns {
        if {$column - $strap_width / 2 < $left || $column + $strap_width / 2 > $right} {
          continue
        }
        if {[lsearch -exact $tapped $column] >= 0 || ($column > $inner_left && $column < $inner_right)} {
          continue
        }
        incr stacks_added
        foreach entry [dict get $stacks $y] {
          lassign $entry x box swire
          set via [$box getBlockVia]
          if {$x == $reference && $via ne "NULL" && [[$via getBottomLayer] getName] ne [lindex $rail_layers 0]} {
            if {[dict exists $placed "[$via getName] $column $y"]} {
              continue
            }
            odb::dbSBox_create $swire $via $column $y STRIPE
            dict set placed "[$via getName] $column $y" 1
            incr added
          }
        }
        if {![dict exists $pads $y]} {
          continue
        }
        foreach pad [dict get $pads $y] {
          lassign $pad layer x0 y0 x1 y1 swire
          if {$x0 < $reference && $x1 > $reference && $y0 < $y && $y1 > $y} {
            set shift [expr {$column - $reference}]
            odb::dbSBox_create $swire $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 DRCFILL
          }
        }
      }
      if {$added > $before} {
        incr rails_tapped
        incr whole_tapped $whole
      }
    }
    puts "rail end taps on $net_name: $stacks_added stacks ($added vias) added on $rails_tapped rails,\
      $whole_tapped of them whole-width"
  }
}
