source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/$::env(STAGE_INPUT)
set block [ord::get_db_block]
set mode $::env(MODE)
set failures 0

proc result {passed message} {
  global failures mode
  if {$passed} {
    puts "CHECK pass $mode: $message"
  } else {
    puts "CHECK FAIL $mode: $message"
    incr failures
  }
}

# CONSTRAINTS
# Every STA warning while the SDC is read, such as a name that matches nothing, is an error here.
utl::teeStringBegin
read_sdc $::env(SDC)
set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} [utl::teeStringEnd]]
result [expr {[llength $warnings] == 0}] "$::env(SDC) read without a warning ([llength $warnings] warnings)"

set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
result $clean "no unconstrained endpoint, unclocked register, loop or clock conflict"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
    && [$box yMax] <= [$core yMax]}]
  result $inside "[$inst getName] inside the core"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      result 0 "[$first getName] overlaps [$second getName]"
    }
  }
}
result [expr {[llength $macros] == 8}] "[llength $macros] macros"

# SUPPLIES
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "$net grid connected"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
result [expr {$floating == 0}] "every supply pin on a supply net of its kind ($floating not)"

if {$failures} {
  error "ci_checks: $failures checks failed in $mode"
}
