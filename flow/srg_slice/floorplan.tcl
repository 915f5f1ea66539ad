# DIE
# Rows must hold the placed cell area at the target utilization beside the
# macros and their halos. The width follows from the synthesized area, in
# steps of 0.432 um so that the top can place the slice on its site grid and
# the slice's M5 pins on its own M5 tracks.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_height [expr {$die_height - 2 * $core_margin}]
if {$die_width eq ""} {
  set row_area [expr {$cell_area * $placed_area_factor / $target_utilization}]
  set die_width [expr {2 * $core_margin + ($row_area + $macro_area) / $core_height}]
  set die_width [expr {0.432 * ceil($die_width / 0.432)}]
}
puts [format "slice die %.3f x %.3f um, synthesized cell area %.1f um2" $die_width $die_height $cell_area]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# BITMAP MACROS
# Two columns of four against the core edges, with all pins facing the encoder
# logic in the middle. The west column is mirrored for that.
set bitmaps {}
set segment {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend bitmaps [$inst getName] }
    fakeram7_128x64 { lappend segment [$inst getName] }
  }
}
set bitmaps [lsort -dictionary $bitmaps]
set macro_width 16.72
set macro_height 42.0
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set column_bottom [expr {0.27 * floor(($die_height - $column_height) / 2 / 0.27)}]
set west_x $core_margin
set east_x [expr {$die_width - $core_margin - $macro_width}]
set index 0
foreach name $bitmaps {
  set y [expr {$column_bottom + ($index % 4) * ($macro_height + $macro_gap)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
  incr index
}

# SEGMENT MACRO
# Near the south edge, east of the middle, its pins facing the arrival logic.
set segment_x [expr {0.054 * round(0.58 * $die_width / 0.054)}]
foreach name $segment {
  place_macro -macro_name $name -location [list $segment_x $column_bottom] -orientation R0
}

# PINS
# Records leave on the north edge. Arrivals, requests, initialization, clock,
# reset and test enter on the south edge, with clk in the middle so that the
# top can put its clock mux right under it. Pins stay between the macro columns.
set pin_first [expr {$west_x + $macro_width + $macro_halo + 1.0}]
set pin_last [expr {$east_x - $macro_halo - 1.0}]
set pin_middle [expr {$die_width / 2}]
set south_west [concat \
  [ports_matching {^scan_in}] [ports_matching {^scan_out}] [ports_matching {^(scan_en|test_mode|rst_n)$}] \
  [ports_matching {^arr_(valid|bearer|sn|si|so|len|keep_valid|keep|rx_next)(\[|$)}] \
  [ports_matching {^arr_done_}]]
set south_east [concat [ports_matching {^req_}] [ports_matching {^cfg_}]]
edge_pins $south_west south $pin_first [expr {$pin_middle - 0.5}] $pin_layer
place_pin -pin_name clk -layer $pin_layer -location [list [expr {0.012 + 0.048 * round(($pin_middle - 0.012) / 0.048)}] 0] -force_to_die_boundary
edge_pins $south_east south [expr {$pin_middle + 0.5}] $pin_last $pin_layer
edge_pins [concat [ports_matching {^rec_find_}] [ports_matching {^rec_(?!find_)}]] north $pin_first $pin_last $pin_layer
