# LAYOUT
set layout_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] openroad_layout.tcl]

# VIA RESISTANCE
# The technology LEF gives the cuts none, so the extraction would leave them
# out. They take the platform's values, in kilohms in its RC file, as
# sign-off's extraction does: without them a slice's record path to the
# merge read 18 ps faster than sign-off.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc_file

# EXTRACTION
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
