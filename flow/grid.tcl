source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $flow_dir/$level/grid.tcl
pdngen

# BUMPS
# Each bump is written as a 3 x 3 set of feed points on its M9 strap under
# the pad for sign-off, and as one source of the pad's size for the early
# analysis. Every feed point must lie on an M9 strap of its net.
if {[info exists bump_pitch]} {
  set bump_count 0
  set sources [open $level_dir/power_sources.toml w]
  puts $sources "\[power\]"
  foreach net {VDD VSS} volts {0.63 0.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set points {}
    set vsrc [open $level_dir/bumps_$net.vsrc w]
    foreach x [dict get $bump_columns $net] {
      foreach y [dict get $bump_rows $net] {
        puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_size $volts]
        foreach dx {-0.6 0 0.6} {
          foreach dy {-6 0 6} {
            set px [expr {round(($x + $dx) * $dbu)}]
            set py [expr {round(($y + $dy) * $dbu)}]
            set on_strap 0
            foreach box $straps {
              lassign $box x0 y0 x1 y1
              if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set on_strap 1
                break
              }
            }
            if {!$on_strap} {
              error "bump feed point ($px, $py) of $net lies on no M9 strap"
            }
            lappend points [format {["M9", %.3f, %.3f]} [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
          }
        }
        incr bump_count
      }
    }
    close $vsrc
    puts $sources "sources.$net = \[[join $points {, }]\]"
  }
  close $sources
  puts "bumps: $bump_count"
} else {
  file delete $level_dir/power_sources.toml $level_dir/bumps_VDD.vsrc $level_dir/bumps_VSS.vsrc
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $level_dir/grid_$net.rpt
}

save_stage grid
