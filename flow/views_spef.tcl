source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so the extraction would count every via as a short. The
# platform's estimates (setRC.tcl, in kilohm) go on the cut layers in ohm.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohm * 1000.0}]
    puts "VIEWS $via [format %.1f [expr {$kilohm * 1000.0}]] ohm"
  }
}
close $rc_file

# EXTRACTION
# The kit's rules hold a single corner, so the SS (maximum RC) and FF (minimum RC) files are one extraction.
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/psu_ss.spef
file copy -force $views_dir/psu_ss.spef $views_dir/psu_ff.spef
