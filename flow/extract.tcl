# LAYOUT
set layout_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] openroad_layout.tcl]

# EXTRACTION
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
