set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {$level eq "srg"} {
  read_lef $::env(SLICE_DIR)/srg_slice.lef
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
