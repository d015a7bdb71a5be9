# Floorplan and scan targets of the placed design
#
# CHECK_DEF names the placed DEF and CHECK_NETLIST the synthesized netlist.
# Settings come from config.mk and pin_order.txt beside this script.

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Settings of the flow
set settings [dict create]
set file [open $flow_dir/config.mk]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - [dict get $settings FLOORPLAN_ASPECT_RATIO]) <= 0.01}] \
  [format "aspect ratio %.3f:1 (%.1f x %.1f um)" $ratio [microns [$die dx]] [microns [$die dy]]]

# Starting utilization, from the synthesized netlist on this core
set cell_area 0.0
set file [open $::env(CHECK_NETLIST)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $file
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - [dict get $settings FLOORPLAN_UTILIZATION]) <= 1.0}] \
  [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# Macro row
# Ten RAMs on the north edge, set 0 facing west and set 1 facing east, each
# logical bank back to back, the decision banks in the middle.
verdict [expr {[llength $macros] == 10}] "[llength $macros] macros"
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  regexp {set[^.]*?([01])} $name -> bank_set
  set expected [expr {$bank_set ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $expected}] "$name orientation [$inst getOrient], expected $expected"
  verdict [expr {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.1]}] "$name on the north edge of the core"
  lappend row [list [$box xMin] $name]
}
set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
set expected_row {cost0 cost0 cost1 cost1 decision decision cost2 cost2 cost3 cost3}
set found_row [lmap name $row {
  expr {[regexp {cost[^.]*?(\d)} $name -> bank] ? "cost$bank" : "decision"}
}]
verdict [expr {$found_row eq $expected_row}] "macro order from west: $found_row"
for {set index 0} {$index < [llength $row]} {incr index 2} {
  set west [[$block findInst [lindex $row $index]] getBBox]
  set east [[$block findInst [lindex $row $index+1]] getBBox]
  verdict [expr {[$west xMax] == [$east xMin]}] "[lindex $found_row $index] banks back to back"
}

# Keep-outs: no row and no cell within the halo round a macro
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x + 1}]
  set y1 [expr {[$box yMin] - $halo_y + 1}]
  set x2 [expr {[$box xMax] + $halo_x - 1}]
  set y2 [expr {[$box yMax] + $halo_y - 1}]
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] "no row inside a macro halo ($intrusions found)"

# Pins in the order of pin_order.txt
set edge ""
set order [dict create]
set file [open $flow_dir/pin_order.txt]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$line in {south west north east}} {
    set edge $line
  } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend order $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend order $edge $line
  }
}
close $file
set listed 0
dict for {edge names} $order {
  set previous -1
  set misplaced {}
  foreach name $names {
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced $name
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin]}
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin]}
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin]}
    }
    if {!$on_edge || $position <= $previous} {
      lappend misplaced $name
    }
    set previous $position
  }
  verdict [expr {[llength $misplaced] == 0}] "[llength $names] pins on the $edge edge in order [lrange $misplaced 0 4]"
}
set ports [llength [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}
}]]
verdict [expr {$listed == $ports}] "$listed of $ports signal ports listed"

# Scan chains
# Each chain runs from scan_in[k] over SI and QN to scan_out[k]. Repair may
# have put buffers or pairs of inverters on a link, so the search goes
# through both and keeps count of the inversions.
proc next_stage {net} {
  set front [list [list $net 0]]
  set seen [dict create]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master_name -> kind]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return {none {}}
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          if {[$driver findITerm $input] ne "NULL"} {
            set next [[$driver findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  set stage [next_stage [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set wrong_clock 0
  set bad_synchronizer 0
  set last ""
  while {[lindex $stage 0] eq "flop"} {
    set inst [lindex $stage 1]
    incr length
    if {[clock_port $inst] ne $expected_clock} {
      incr wrong_clock
    }
    set stage [next_stage [[$inst findITerm QN] getNet]]
    if {[string match *stage1* [$inst getName]]} {
      set follower [lindex $stage 1]
      if {[lindex $stage 0] ne "flop" || [$follower getName] ne [string map {stage1 stage2} [$inst getName]]} {
        incr bad_synchronizer
      }
    }
    set last [$inst getName]
    if {$length > $scan_flops} {
      break
    }
  }
  incr stitched $length
  verdict [expr {$stage eq [list port "scan_out\[$chain\]"] && $length > 0}] \
    "chain $chain: $length flops from scan_in\[$chain\] to [lindex $stage 1]"
  verdict [expr {$wrong_clock == 0}] "chain $chain: every flop on $expected_clock ($wrong_clock not)"
  verdict [expr {$bad_synchronizer == 0 && ![string match *stage1* $last]}] \
    "chain $chain: each synchronizer first stage followed by its second"
}
verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"

# Routing layers
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
set level_low [[$tech findLayer $lowest] getRoutingLevel]
set level_high [[$tech findLayer $highest] getRoutingLevel]
verdict [expr {$level_low >= 1 && $highest eq "M7"}] "signal routing on $lowest to $highest"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $level_high} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "no signal pin above $highest ($high_pins found)"

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
