source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
set views_dir $::env(VIEWS_DIR)

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
set corner [string toupper $::env(CORNER)]
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $views_dir/psu_[string tolower $corner].spef
set mode $::env(MODE)

# The earliest rising and falling arrival at each pin that the input's own net drives, as {pin rise fall} in ps,
# '-' where none. flow/views_liberty.py compares them between the flat design under its SDC (port delay, driving
# cell) and the model measurement (zero delay, an ideal slew) to find the driving cell's delay into the port net.
proc views_load_arrivals {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set found {}
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $found
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      lappend times [expr {$path eq "NULL" ? "-" : [format %.3f [sta::time_sta_ui [$path arrival]]]}]
    }
    lappend found [list [get_full_name $pin] {*}$times]
  }
  return $found
}
