set level_dir $::env(LEVEL_DIR)

# LAYOUT
set layout_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] openroad_layout.tcl]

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
