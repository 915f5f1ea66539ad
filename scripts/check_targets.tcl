source $::env(SETTINGS)
set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)

foreach file [list $::env(DEF) $::env(SLICE_LEF)] {
  if {$file ne "" && ![file exists $file]} {
    error "targets: $file is missing"
  }
}

source [file join [file dirname [info script]] check_result.tcl]

# LAYOUT
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  lappend lefs $platform_dir/lef/$macro.lef
}
if {$::env(SLICE_LEF) ne ""} {
  lappend lefs $::env(SLICE_LEF)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)
puts "targets $level: layout $::env(DEF)"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELLS
# Fill, taps and decaps (spacer and well-tap classes) are no cells here.
set macros {}
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $size}]
  if {[string match $::env(HOLD_BUFFERS) [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $size}]
  }
  if {[regexp {_SL$} [$master getName]]} {
    incr slvt_count
  }
}
if {$cell_count == 0} {
  error "targets: no standard cell in $::env(DEF)"
}

# HOLD BUFFERS
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set hold_limit $::env(HOLD_BUFFER_AREA_LIMIT_PCT)
result hold_buffer_area [expr {$hold_share < $hold_limit}] \
  [format "%d hold buffers, %.1f of %.1f um2 of cells (%.2f%%, under %s%%)" $hold_count $hold_area $cell_area $hold_share $hold_limit]

# VT MIX
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set slvt_limit $::env(SLVT_SHARE_LIMIT_PCT)
result slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%d of %d cells in SLVT (%.2f%%, at most %s%%)" $slvt_count $cell_count $slvt_share $slvt_limit]

# UTILIZATION
# Cell area over the row area left outside the macros and their halos. Rows
# are cut per row along x, so overlapping halos are counted once.
set halo_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  lappend halo_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set blocked {}
  foreach halo $halo_boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {$hy0 < $y1 && $y0 < $hy1 && $hx0 < $x1 && $x0 < $hx1} {
      lappend blocked [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
    }
  }
  set free [expr {$x1 - $x0}]
  set reach $x0
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval start end
    set start [expr {max($start, $reach)}]
    if {$end > $start} {
      set free [expr {$free - ($end - $start)}]
      set reach $end
    }
  }
  set row_area [expr {$row_area + double($free) * ($y1 - $y0) / $dbu / $dbu}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
set figure [format "%.2f%% (%.1f um2 of cells in %.1f um2 of free rows)" $utilization $cell_area $row_area]
if {$::env(UTILIZATION_TARGET_PCT) ne ""} {
  set lowest [expr {$::env(UTILIZATION_TARGET_PCT) - $::env(UTILIZATION_BAND_PCT)}]
  set highest [expr {$::env(UTILIZATION_TARGET_PCT) + $::env(UTILIZATION_BAND_PCT)}]
  result utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    "$figure, wanted $lowest% to $highest%"
} else {
  puts "NOTE utilization: $figure"
}

# FIGURES
set figures [open $::env(CHECK_DIR)/targets_$level.txt w]
puts $figures "level $level"
puts $figures "layout $::env(DEF)"
puts $figures "cells $cell_count"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures "hold_buffers $hold_count"
puts $figures [format "hold_buffer_area_pct %.2f" $hold_share]
puts $figures [format "slvt_share_pct %.2f" $slvt_share]
puts $figures [format "row_area_um2 %.1f" $row_area]
puts $figures [format "utilization_pct %.2f" $utilization]
close $figures

puts "targets $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
