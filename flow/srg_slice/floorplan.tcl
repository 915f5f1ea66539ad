# DIE
# Rows must hold the routed cell area at the target utilization beside the
# macros and their halos. The width follows from the synthesized area, in
# steps of 0.432 um so that the top can place the slice on its site grid and
# the slice's M5 pins on its own M5 tracks.
# The macros stand against the core edges and take their halo only inside
# the core, and a row is lost over a macro's whole span once the halo
# reaches into it. Counting full halos all round had sized the rows 530 um2
# too large, and the routed slice came out at 60% (run record 13).
set cell_area 0.0
set bitmap_master {}
set segment_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fakeram_256x64 { set bitmap_master $master }
    fakeram7_128x64 { set segment_master $master }
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set row_height 0.27
set core_height [expr {$die_height - 2 * $core_margin}]
set row_count [expr {int(floor($core_height / $row_height + 1e-6))}]
set macro_width [expr {[$bitmap_master getWidth] / double($dbu)}]
set macro_height [expr {[$bitmap_master getHeight] / double($dbu)}]
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set column_bottom [expr {0.27 * floor(($die_height - $column_height) / 2 / 0.27)}]
set segment_width [expr {[$segment_master getWidth] / double($dbu)}]
set segment_height [expr {[$segment_master getHeight] / double($dbu)}]

# Blocked row area: width inside the core, bottom and top of each halo box
proc blocked_rows {width y0 y1} {
  global core_margin row_height row_count
  set rows 0
  for {set row 0} {$row < $row_count} {incr row} {
    set row_y0 [expr {$core_margin + $row * $row_height}]
    if {$row_y0 < $y1 - 1e-3 && $y0 < $row_y0 + $row_height - 1e-3} {
      incr rows
    }
  }
  expr {$width * $rows * $row_height}
}
set column_blocked [blocked_rows [expr {$macro_width + $macro_halo}] \
  [expr {$column_bottom - $macro_halo}] [expr {$column_bottom + $column_height + $macro_halo}]]
set segment_blocked [blocked_rows [expr {$segment_width + 2 * $macro_halo}] \
  [expr {$column_bottom - $macro_halo}] [expr {$column_bottom + $segment_height + $macro_halo}]]
set blocked [expr {2 * $column_blocked + $segment_blocked}]
if {$die_width eq ""} {
  set row_area [expr {$cell_area * $placed_area_factor / $target_utilization}]
  set die_width [expr {2 * $core_margin + ($row_area + $blocked) / ($row_count * $row_height)}]
  set die_width [expr {0.432 * ceil($die_width / 0.432)}]
}
puts [format "slice die %.3f x %.3f um, synthesized cell area %.1f um2, %.1f um2 of rows blocked" $die_width $die_height $cell_area $blocked]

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
