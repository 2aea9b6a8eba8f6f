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
