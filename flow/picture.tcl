set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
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
read_def $::env(PICTURE_DEF)

# IMAGE
# Cells and macros without the supply nets, which would hide the placement.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $level_dir/$level.png

# A small copy for the documents
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $level_dir/${level}_small.png
