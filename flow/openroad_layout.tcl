# A level's layout in OpenROAD, which cannot read the layout tool's database,
# from the DEF named in layout_def
set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)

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
read_def $layout_def
