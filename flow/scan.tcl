# CLOCK ROOTS
# A flop's clock root is the first net up its clock path that no buffer,
# inverter or clock gate drives. Flops of different roots never share a chain.
set root_of [dict create]
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[dict exists $root_of $name]} {
    return [dict get $root_of $name]
  }
  set root $name
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {[$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  dict set root_of $name $root
  return $root
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# CHAINS PER ROOT
# Chains are shared out by flop count, at least one per root.
set chain_count [llength $scan_ports]
set flop_count 0
dict for {root flops} $groups {
  incr flop_count [llength $flops]
}
if {[dict size $groups] > $chain_count} {
  error "scan: [dict size $groups] clock roots but only $chain_count chains"
}
set shares [dict create]
set given 0
dict for {root flops} $groups {
  set share [expr {max(1, int(floor(double($chain_count) * [llength $flops] / $flop_count)))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $chain_count} {
  set best {}
  set best_load 0
  dict for {root flops} $groups {
    set load [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}

# ORDER BY LOCATION
# A root's flops are cut into vertical bands, one per chain, and each band is
# walked in rows of 5.4 um, alternating direction, from the south edge up.
proc location_key {inst row_height} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $row_height)}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

set chains {}
set row_height [expr {int(5.4 * $dbu)}]
dict for {root flops} $groups {
  set share [dict get $shares $root]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set total [llength $by_x]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $total / $share}]
    set last [expr {($band + 1) * $total / $share - 1}]
    set keyed {}
    foreach inst [lrange $by_x $first $last] {
      lappend keyed [list [location_key $inst $row_height] $inst]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
      lassign [lindex $a 0] row_a along_a
      lassign [lindex $b 0] row_b along_b
      if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
      }
      return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}]
    }}} $keyed] {
      lappend ordered [lindex $item 1]
    }
    lappend chains [list $root $ordered]
  }
}

# CHAIN ENDS
# The last flop of a chain also drives its scan output. A flop that launches
# a crossing into another clock domain must reach only flops there, or the
# crossing's synchronizer check refuses it, so such a flop moves back from
# the end of its chain. The fabric chain had ended on the request register
# of the fabric's handshake with the core.
proc launches_crossing {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [$load isBlock]} {
          continue
        }
        set clock_pin [$load findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[$clock_pin getNet] ne "NULL" && [clock_root [$clock_pin getNet]] ne $root} {
            return 1
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}
set moved_ends 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] root ordered
  set last [expr {[llength $ordered] - 1}]
  set end $last
  while {$end >= 0 && [launches_crossing [lindex $ordered $end]]} {
    incr end -1
  }
  if {$end >= 0 && $end < $last} {
    set flop [lindex $ordered $end]
    set ordered [concat [lreplace $ordered $end $end] [list $flop]]
    lset chains $index [list $root $ordered]
    incr moved_ends
  }
}
puts "scan: $moved_ends chains given a new last flop"

# STITCH
# scan_in[i] feeds SI of the first flop, QN of each flop feeds SI of the next,
# and QN of the last drives scan_out[i] in place of its tie cell.
# A chain over the limit is stitched all the same and reported, so that the
# layout goes on while the chain count is settled.
set longest_chain 0
set chain_file [open $level_dir/scan_chains.txt w]
foreach port $scan_ports chain $chains {
  lassign $chain root ordered
  set longest_chain [expr {max($longest_chain, [llength $ordered])}]
  if {[llength $ordered] > $scan_max_flops} {
    puts "Warning: scan chain $port holds [llength $ordered] flops, over $scan_max_flops"
  }
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${port}_$position"]
    }
    set previous [$output getNet]
    incr position
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $previous

  puts $chain_file "chain $port scan_in\[$port\] scan_out\[$port\] clock $root flops [llength $ordered]"
  foreach inst $ordered {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan chain $port: [llength $ordered] flops on $root"
}
close $chain_file
