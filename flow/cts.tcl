# After the tree: RAMs onto the register tree, constraints again, repair

set block [ord::get_db_block]

# A leaf net qualifies if only buffers and an even count of inverters lie
# between it and the clock port, so that no clock gate sits on the way.
proc plain_leaf {net port} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port && !$inverted}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } else {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Register leaf nets below every clock net, and the nets one level above the
# plain leaves with the places of the leaf buffers they drive. The walk up
# passes clock gates, so that a net also answers for the gated registers.
set leaves_below [dict create]
set feed_taps [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL" || [dict exists $leaves_below [$leaf getName]]} {
    continue
  }
  dict set leaves_below [$leaf getName] [$leaf getName]

  set net $leaf
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$net ne "NULL"} {
      dict lappend leaves_below [$net getName] [$leaf getName]
    }
  }

  if {![plain_leaf $leaf clk]} {
    continue
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
      set feed [[$leaf_buffer findITerm A] getNet]
      if {$feed ne "NULL" && [$feed getBTerms] eq ""} {
        dict lappend feed_taps [$feed getName] [$leaf_buffer getLocation]
      }
    }
  }
}

# Latest clock arrival at the registers on the given leaf nets
proc latest_register {leaves} {
  set latest 0.0
  foreach leaf $leaves {
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Registers' mean and latest clock arrival
estimate_parasitics -placement
set total 0.0
set count 0
set latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
}
set aim [expr {$total / $count}]
puts [format "Clock tree: %d register clock pins of clk, arrival %.1f ps mean, %.1f ps latest" $count $aim $latest]

# Feeds a RAM buffer from a net, sizes the buffer so that the RAM's arrival
# comes nearest the aim, and returns the latest register arrival below the net
proc try_feed {buffer feed aim leaves} {
  [$buffer findITerm A] connect [[ord::get_db_block] findNet $feed]
  estimate_parasitics -placement
  set ram_pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
  set best_error inf
  foreach size {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    $buffer swapMaster $master
    set error [expr {abs([get_property $ram_pin arrival_max_rise] - $aim)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $buffer swapMaster $best
  return [latest_register $leaves]
}

# Each RAM gets a clock buffer of its own at its clock pin, fed from a net one
# level above the leaves, since from a leaf net the RAMs came about 60 ps after
# the registers. The long wire to a RAM slows the net it taps and every
# register below it, by over 10 ps on a weak net. We take the nearest net
# whose registers still come no later than the tree's latest, and one RAM a net.
set index 0
foreach ram_name $::ram_clock_pins {
  set pin [[$block findInst $ram_name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  dict for {net_name taps} $feed_taps {
    set nearest inf
    foreach tap $taps {
      lassign $tap x y
      set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    lappend candidates [list $nearest $net_name]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "ram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "ram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  # Nearest five nets in turn, else the one that overshoots least
  set least_overshoot inf
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
    lassign $candidate distance feed
    set overshoot [expr {[try_feed $buffer $feed $aim [dict get $leaves_below $feed]] - $latest}]
    if {$overshoot <= 0} {
      break
    }
    if {$overshoot < $least_overshoot} {
      set least_overshoot $overshoot
      set fallback $candidate
    }
    [$buffer findITerm A] disconnect
  }
  if {$overshoot > 0} {
    lassign $fallback distance feed
    set overshoot [expr {[try_feed $buffer $feed $aim [dict get $leaves_below $feed]] - $latest}]
  }
  dict unset feed_taps $feed
  set arrival [get_property [get_pins -of_objects [get_nets ram_clock_$index] -filter "direction == input"] arrival_max_rise]
  puts [format "Clock tree: %s from %s, %.1f um, %s, arrival %.1f ps, registers below %.1f ps from the latest" \
    $ram_name $feed [ord::dbu_to_microns $distance] [[$buffer getMaster] getName] $arrival $overshoot]
  incr index
}
global_connect
detailed_placement

# Scan chains by leaf net
source [file join [file dirname [info script]] restitch.tcl]
global_connect
estimate_parasitics -placement
repair_design_helper

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
