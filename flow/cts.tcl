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

# Leaf nets of the register tree, by the place of their driving buffer
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaf_drivers [$net getName]] || ![plain_leaf $net clk]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [$net getName] [[$iterm getInst] getLocation]
    }
  }
}

# Each RAM gets a clock buffer of its own at its clock pin, fed from the
# nearest leaf net that feeds no other RAM. The buffer clocks the RAM a little
# after its address and data registers, which eases hold at its inputs. One
# RAM a leaf keeps the long RAM branches from slowing the registers' edges.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach ram_name $::ram_clock_pins {
  set pin [[$block findInst $ram_name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  dict for {net_name place} $leaf_drivers {
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  dict unset leaf_drivers $best

  set buffer [odb::dbInst_create $block $buffer_master "ram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "ram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s from %s, leaf buffer %.1f um away" $ram_name $best [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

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
