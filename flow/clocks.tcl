# Clock procedures shared by the tree stage and the ECO rounds

# CLOCK ARRIVALS
# The mean of the early and late arrival of one clock's rising edge at a pin
# (an STA pin) in one scene, or nothing where the clock does not reach it
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# The output pin that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# CLOCK CELLS
# The level's clock muxes, found once
proc clock_muxes {} {
  if {![info exists ::clock_mux_cells]} {
    set ::clock_mux_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {clock_mux\.u_cell$} [$inst getName]]} {
        lappend ::clock_mux_cells $inst
      }
    }
  }
  return $::clock_mux_cells
}

# A cell of another threshold voltage has the same outline and pins, so a
# swap moves no wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {}
}

# BLOCK CLOCK BALANCE
# A hardened block's registers should meet the level's own mean arrival of
# balance_clock, since flat timing counts the port budgets from the mean
# over both. A block's views give its mean register latency against the
# slew at its clock pin (lines of clock, transition and latency, ps); the
# latency between two transitions is interpolated, and beyond the last one
# extended along the last step.
proc block_latency {master clock slew} {
  set channel [open $::slice_dir/${master}_slow_latency.txt]
  set figures [read $channel]
  close $channel
  set points {}
  foreach {name transition time} $figures {
    if {$name eq $clock} {
      lappend points [list $transition $time]
    }
  }
  set points [lsort -real -index 0 $points]
  if {[llength $points] < 2} {
    error "no latency table of $clock for $master"
  }
  set index 1
  while {$index < [llength $points] - 1 && [lindex $points $index 0] < $slew} {
    incr index
  }
  lassign [lindex $points [expr {$index - 1}]] x0 y0
  lassign [lindex $points $index] x1 y1
  expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}
}

# How far a block's registers lie after the level's mean at the slow corner
# (ps), with the block's latency at the slew that its clock pin sees
proc block_gap {inst clock level_mean} {
  set pin [sta::find_pin [$inst getName]/clk]
  set arrival [clock_arrival $pin $clock slow]
  if {$arrival eq ""} {
    error "no arrival of $clock at [$inst getName]/clk"
  }
  set slew [get_property $pin slew_max]
  expr {$arrival + [block_latency [[$inst getMaster] getName] $clock $slew] - $level_mean}
}

# The hardened blocks other than SRAMs
proc hardened_blocks {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend blocks $inst
    }
  }
  return $blocks
}

# The cell that selects a block's clock, found by walking back from its clk
# pin over buffers, and the buffers passed on the way, nearest the cell first
proc block_clock_path {inst} {
  set buffers {}
  set driver [net_driver [[$inst findITerm clk] getNet]]
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffers [linsert $buffers 0 [$driver getInst]]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    error "no clock cell behind [$inst getName]/clk"
  }
  return [list [$driver getInst] $buffers]
}

# Delay cells behind a block's clock cell are named block_clock_delay_<n>,
# of the tree's threshold voltage (clock_vt). One more goes in right behind
# the cell, at its place, dont_touch like the others; the clock cell is
# released meanwhile.
set block_delay_cell BUFx4f_ASAP7_75t_[expr {[info exists clock_vt] ? $clock_vt : "L"}]
proc add_block_clock_delay {mux cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [$mux getLocation] x y
  set loads {}
  set held {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      lappend loads [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      if {[string match block_clock_delay_* [$load getName]]} {
        unset_dont_touch [get_cells [$load getName]]
        lappend held [$load getName]
      }
    }
  }
  set mux_held [$mux isDoNotTouch]
  if {$mux_held} {
    unset_dont_touch [get_cells [$mux getName]]
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name block_clock_delay_ -net_name block_clock_delay_net_]
  foreach name [concat $held [list [get_full_name $buffer]]] {
    set_dont_touch [get_cells $name]
  }
  if {$mux_held} {
    set_dont_touch [get_cells [$mux getName]]
  }
  return [$block findInst [get_full_name $buffer]]
}

# Takes one delay cell out. The layout tool refuses to remove a buffer next
# to a dont_touch cell, so the clock muxes and the delay cells beside it are
# released meanwhile.
proc remove_block_clock_delay {cell} {
  set nearby [concat [list $cell] [clock_muxes] [list [[net_driver [[$cell findITerm A] getNet]] getInst]]]
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    lappend nearby [$iterm getInst]
  }
  set held {}
  foreach inst [lsort -unique $nearby] {
    if {[regexp {^block_clock_delay_|clock_mux\.u_cell$} [$inst getName]] && [$inst isDoNotTouch]} {
      lappend held [$inst getName]
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  set name [$cell getName]
  remove_buffers [get_cells $name]
  foreach other $held {
    if {$other ne $name} {
      set_dont_touch [get_cells $other]
    }
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "delay cell $name was not removed"
  }
}

# Adds delay cells behind a block's clock cell, up to count, until the block
# no longer comes before the level's mean, and keeps as many as bring it
# nearest; returns that number. The first cell may add little, since it
# takes the load off a weak mux. With estimate, each step estimates the
# wires from the placement; otherwise new nets have no wires in the timing.
proc add_block_clock_delays {inst clock level_mean count estimate} {
  set mux [lindex [block_clock_path $inst] 0]
  set gaps [list [block_gap $inst $clock $level_mean]]
  set cells {}
  while {[llength $cells] < $count && [lindex $gaps end] < 0} {
    lappend cells [add_block_clock_delay $mux $::block_delay_cell]
    if {$estimate} {
      estimate_parasitics -placement
    }
    lappend gaps [block_gap $inst $clock $level_mean]
  }
  set best 0
  for {set index 1} {$index < [llength $gaps]} {incr index} {
    if {abs([lindex $gaps $index]) < abs([lindex $gaps $best])} {
      set best $index
    }
  }
  # The cells after the best count stand nearest the mux
  foreach cell [lreverse [lrange $cells $best end]] {
    remove_block_clock_delay $cell
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $best
}

# Takes delay cells out from behind a block's clock cell, the one nearest the
# cell first, while that brings a late block nearer the level's mean; one
# cell stays. A cell whose removal does not help goes back. Returns the
# number taken out. New nets have no wires in the timing.
proc remove_block_clock_delays {inst clock level_mean} {
  set removed 0
  set gap [block_gap $inst $clock $level_mean]
  while {$gap > 0} {
    lassign [block_clock_path $inst] mux buffers
    set delays {}
    foreach buffer $buffers {
      if {[string match block_clock_delay_* [$buffer getName]]} {
        lappend delays $buffer
      }
    }
    if {[llength $delays] < 2} {
      break
    }
    set first [lindex $delays 0]
    set master [[$first getMaster] getName]
    remove_block_clock_delay $first
    set next_gap [block_gap $inst $clock $level_mean]
    if {abs($next_gap) >= abs($gap)} {
      add_block_clock_delay $mux $master
      break
    }
    set gap $next_gap
    incr removed
  }
  return $removed
}
