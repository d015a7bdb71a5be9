# Clock tree trimmed by threshold voltage, on the routed block
#
# The tree is built of SLVT cells. A cell swapped to its LVT twin keeps its
# footprint, its pins and nearly its input capacitance (3% less), so no wire
# changes and the cells beside it keep their timing, and it comes 5 to 15 ps
# later at the slow corner, the more the heavier its load. The clock targets
# measure the balanced set's latest late arrival against its earliest early
# one, at SS and at FF with derates off (specification, Clocking). On the
# extracted wires, trim_clock delays the branches whose registers arrive
# early by that measure, the lowest cell of the tree first, and undoes any
# swap that takes a register of its branch past the latest late arrival of
# the tree as routed, at either corner. So the latest arrival stays where the
# tree builder put it, and the earliest comes up towards it.
#
# The caller unsets the derates before and reads the constraints again after.

source [file join [file dirname [info script]] clock_groups.tcl]

# Cell that drives a clock pin's net, or "" at the port or the centre buffer
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[$inst getName] in {clock_centre clock_root}} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Early and late arrival of a rising clock edge at a pin, at one corner
proc corner_arrivals {pin corner} {
  sta::with_output_to_variable report {report_arrival -scene $corner $pin}
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner: $report"
  }
  return [list $early $late]
}

# For each cell of the tree, the earliest early arrival at the slow corner
# and the latest late one at each corner of the registers below it; and the
# tree's own extremes
proc trim_reading {sinks} {
  set block [ord::get_db_block]
  set reading [dict create]
  dict set reading earliest inf
  dict set reading latest_slow 0.0
  dict set reading latest_fast 0.0
  dict set reading count 0
  dict set reading sum_slow 0.0
  dict set reading sum_fast 0.0
  foreach name $sinks {
    set pin [get_pins $name/CLK]
    lassign [corner_arrivals $pin slow] early late
    lassign [corner_arrivals $pin fast] - late_fast
    dict set reading earliest [expr {min([dict get $reading earliest], $early)}]
    dict set reading latest_slow [expr {max([dict get $reading latest_slow], $late)}]
    dict set reading latest_fast [expr {max([dict get $reading latest_fast], $late_fast)}]
    dict incr reading count
    dict set reading sum_slow [expr {[dict get $reading sum_slow] + $late}]
    dict set reading sum_fast [expr {[dict get $reading sum_fast] + $late_fast}]
    set cell [clock_driver [[$block findInst $name] findITerm CLK]]
    while {$cell ne ""} {
      set key [$cell getName]
      if {![dict exists $reading low $key] || $early < [dict get $reading low $key]} {
        dict set reading low $key $early
      }
      if {![dict exists $reading high_slow $key] || $late > [dict get $reading high_slow $key]} {
        dict set reading high_slow $key $late
      }
      if {![dict exists $reading high_fast $key] || $late_fast > [dict get $reading high_fast $key]} {
        dict set reading high_fast $key $late_fast
      }
      set up [clock_driver [clock_input $cell]]
      dict set reading parent $key $up
      set cell $up
    }
  }
  return $reading
}

proc swap_flavor {inst from to} {
  set master [string map [list _ASAP7_75t_$from _ASAP7_75t_$to] [[$inst getMaster] getName]]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Delays early branches until the measure at the slow corner is at most aim,
# or no SLVT cell is left that may be delayed; returns the cells swapped
proc trim_clock {aim} {
  set block [ord::get_db_block]
  set sinks [balanced_sinks {}]
  set reading [trim_reading $sinks]
  set ceiling_slow [dict get $reading latest_slow]
  set ceiling_fast [dict get $reading latest_fast]
  puts [format "Clock trim: as routed, %.1f ps at SS (%.1f to %.1f ps), latest %.1f ps at FF" \
    [expr {$ceiling_slow - [dict get $reading earliest]}] [dict get $reading earliest] $ceiling_slow $ceiling_fast]
  set tried [dict create]
  set swapped {}
  for {set round 1} {$round <= 6} {incr round} {
    # SLVT cells with registers below them earlier than the aim allows,
    # lowest first
    set picked [dict create]
    dict for {key early} [dict get $reading low] {
      set inst [$block findInst $key]
      if {$early < $ceiling_slow - $aim && ![dict exists $tried $key]
          && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        dict set picked $key 1
      }
    }
    dict for {key -} $picked {
      set up [dict get $reading parent $key]
      while {$up ne ""} {
        dict unset picked [$up getName]
        set up [dict get $reading parent [$up getName]]
      }
    }
    if {[dict size $picked] == 0} {
      break
    }
    dict for {key -} $picked {
      swap_flavor [$block findInst $key] SL L
      dict set tried $key 1
    }
    # Swaps that took a register past the tree's latest arrival are undone
    set reading [trim_reading $sinks]
    set undone 0
    dict for {key -} $picked {
      if {[dict get $reading high_slow $key] > $ceiling_slow || [dict get $reading high_fast $key] > $ceiling_fast} {
        swap_flavor [$block findInst $key] L SL
        incr undone
      } else {
        lappend swapped $key
      }
    }
    if {$undone > 0} {
      set reading [trim_reading $sinks]
    }
    puts [format "Clock trim: round %d, %d cells to LVT, %d of them undone, %.1f ps at SS (%.1f to %.1f ps), latest %.1f ps at FF" \
      $round [dict size $picked] $undone [expr {[dict get $reading latest_slow] - [dict get $reading earliest]}] \
      [dict get $reading earliest] [dict get $reading latest_slow] [dict get $reading latest_fast]]
  }
  return $swapped
}

# The RAM branch brought to its planned offsets
# Each RAM pin's late arrival at SS and at FF against the balanced set's
# mean late arrival there, as the clock targets measure it. The feed and the
# row buffers take the threshold voltages that, with each RAM's gate at its
# own best, leaves the largest miss from the plan smallest; each RAM's gate
# takes the better of its two. Returns the largest miss in ps.
proc trim_ram_branch {} {
  set block [ord::get_db_block]
  set reading [trim_reading [balanced_sinks {}]]
  set mean_slow [expr {[dict get $reading sum_slow] / [dict get $reading count]}]
  set mean_fast [expr {[dict get $reading sum_fast] / [dict get $reading count]}]
  set aim_slow [expr {$mean_slow + [dict get $::clock_group_offsets ram SS]}]
  set aim_fast [expr {$mean_fast + [dict get $::clock_group_offsets ram FF]}]
  set common {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match clock_ram_row_* [$inst getName]]} {
      lappend rows $inst
    }
  }
  if {[$block findInst clock_ram_feed] ne "NULL"} {
    lappend common [$block findInst clock_ram_feed]
  }
  lappend common {*}$rows
  set pins {}
  foreach row $rows {
    foreach iterm [[[$row findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
        set output [expr {[string match ICG* [[$buffer getMaster] getName]] ? "GCLK" : "Y"}]
        foreach load [[[$buffer findITerm $output] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pins [list $buffer [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
          }
        }
      }
    }
  }
  set combos {{}}
  foreach cell $common {
    set longer {}
    foreach combo $combos {
      lappend longer [concat $combo SL] [concat $combo L]
    }
    set combos $longer
  }
  set best_worst inf
  set flavors {}
  foreach cell $common {
    lappend flavors [expr {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]] ? "SL" : "L"}]
  }
  foreach combo $combos {
    foreach cell $common flavor $combo {
      set now [expr {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]] ? "SL" : "L"}]
      if {$now ne $flavor} {
        swap_flavor $cell $now $flavor
      }
    }
    set worst 0.0
    set choice {}
    foreach entry $pins {
      lassign $entry buffer pin
      set pin_best inf
      foreach flavor {SL L} {
        set now [expr {[string match *_ASAP7_75t_SL [[$buffer getMaster] getName]] ? "SL" : "L"}]
        if {$now ne $flavor} {
          swap_flavor $buffer $now $flavor
        }
        set miss [expr {max(abs([lindex [corner_arrivals $pin slow] 1] - $aim_slow),
                            abs([lindex [corner_arrivals $pin fast] 1] - $aim_fast))}]
        if {$miss < $pin_best} {
          set pin_best $miss
          set pin_flavor $flavor
        }
      }
      lappend choice $pin_flavor
      set worst [expr {max($worst, $pin_best)}]
    }
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_combo $combo
      set best_choice $choice
    }
  }
  foreach cell $common flavor $best_combo {
    set now [expr {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]] ? "SL" : "L"}]
    if {$now ne $flavor} {
      swap_flavor $cell $now $flavor
    }
  }
  foreach entry $pins flavor $best_choice {
    set buffer [lindex $entry 0]
    set now [expr {[string match *_ASAP7_75t_SL [[$buffer getMaster] getName]] ? "SL" : "L"}]
    if {$now ne $flavor} {
      swap_flavor $buffer $now $flavor
    }
  }
  foreach entry $pins {
    lassign $entry buffer pin
    puts [format "Clock trim: %s %s, %+.1f ps at SS and %+.1f ps at FF from the balanced mean" \
      [get_full_name $pin] [[$buffer getMaster] getName] \
      [expr {[lindex [corner_arrivals $pin slow] 1] - $mean_slow}] [expr {[lindex [corner_arrivals $pin fast] 1] - $mean_fast}]]
  }
  return $best_worst
}

# The latest registers' leaf buffers one size up
# The trim above can only delay, so the latest arrival is the routed tree's.
# Where the latest registers hang on a heavily loaded leaf buffer, a size up
# brings them earlier, and its parent's other loads a little later. Each
# round tries the leaf buffers of the registers within 0.5 ps of the latest
# at SS one at a time and keeps the one that lowers the latest arrival at SS
# most without raising it at FF. The ECO's repair that follows legalizes and
# routes the larger cells.
proc hasten_latest {} {
  set block [ord::get_db_block]
  set larger {BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24}
  set sinks [balanced_sinks {}]
  set reading [trim_reading $sinks]
  set kept 0
  for {set round 1} {$round <= 6} {incr round} {
    set latest [dict get $reading latest_slow]
    set leaves {}
    foreach name $sinks {
      if {[lindex [corner_arrivals [get_pins $name/CLK] slow] 1] > $latest - 0.5} {
        set leaf [clock_driver [[$block findInst $name] findITerm CLK]]
        if {$leaf ne "" && $leaf ni $leaves && [dict exists $larger [lindex [split [[$leaf getMaster] getName] _] 0]]} {
          lappend leaves $leaf
        }
      }
    }
    set best ""
    foreach leaf $leaves {
      set master [[$leaf getMaster] getName]
      set size [lindex [split $master _] 0]
      $leaf swapMaster [[ord::get_db] findMaster [string map [list $size [dict get $larger $size]] $master]]
      set next [trim_reading $sinks]
      if {[dict get $next latest_slow] < $latest - 0.1 && [dict get $next latest_fast] <= [dict get $reading latest_fast]
          && ($best eq "" || [dict get $next latest_slow] < [dict get $best_reading latest_slow])} {
        set best $leaf
        set best_master [[$leaf getMaster] getName]
        set best_reading $next
      }
      $leaf swapMaster [[ord::get_db] findMaster $master]
    }
    if {$best eq ""} {
      break
    }
    $best swapMaster [[ord::get_db] findMaster $best_master]
    set reading $best_reading
    incr kept
    puts [format "Clock trim: %s to %s, latest %.1f ps at SS (was %.1f), %.1f ps at FF" \
      [$best getName] $best_master [dict get $reading latest_slow] $latest [dict get $reading latest_fast]]
  }
  return $kept
}
