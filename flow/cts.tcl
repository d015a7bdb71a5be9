# After the tree: RAM branch at its planned offset, scan chains by leaf net,
# constraints again, repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_groups.tcl]

# Branch nets of clk: driven by a buffer, with buffers alone between them
# and the pin and no register on them
proc branch_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Balanced registers' mean clock arrival
estimate_parasitics -placement
set total 0.0
set count 0
foreach name [balanced_sinks [port_sinks]] {
  set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]

# RAM clock pins at their planned offset
# The offset is derived in the specification (Clocking) for the slow corner,
# the corner that these arrivals are timed at. The ten RAMs get a branch of
# their own: two row buffers, each at the centroid of its half of the row,
# drive each RAM's clock gate, which is moved to its RAM's clock pin. The
# row buffers are fed from the branch net of the register tree, or from a feed buffer on the
# trunk, whichever brings the RAMs nearest their aim, and each gate is sized
# and given the threshold voltage that brings its RAM to its own aim. On the
# SLVT tree of run 14 no branch net is early enough, and the trunk feeds the
# row. The branch aims at the plan on placement estimates, which missed the
# routed arrivals by up to 10 ps either way in run 14's trials; the ECO
# stage then gives each of its cells the threshold voltage that brings the
# RAMs nearest the plan on the extracted wires (flow/clock_trim.tcl).
set ram_offset [dict get $::clock_group_offsets ram SS]
set aim [expr {$mean + $ram_offset}]
set db [ord::get_db]

proc new_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Two halves of the row, west and east, each with its own row buffer
# With one row buffer for all ten, the row net spanned 180 um and its wire
# alone brought the farthest gate 30 ps after the nearest. Four row
# buffers, BUFx24 row buffers, smaller gates and gates fed without row
# buffers all brought the RAMs later than this (run 15).
set ram_pins {}
foreach entry $::ram_gates {
  lassign $entry gate_name ram_name
  set box [[[$block findInst $ram_name] findITerm clk] getBBox]
  lappend ram_pins [list $gate_name $ram_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ram_pins [lsort -integer -index 2 $ram_pins]
set row_groups 2
set parts {}
for {set group 0} {$group < $row_groups} {incr group} {
  lappend parts [lrange $ram_pins [expr {$group * [llength $ram_pins] / $row_groups}] \
    [expr {($group + 1) * [llength $ram_pins] / $row_groups - 1}]]
}
set rows {}
set ram_buffers {}
foreach part $parts {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $part {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set row [new_clock_buffer clock_ram_row_[llength $rows] BUFx16f_ASAP7_75t_SL \
    [expr {round($sum_x / [llength $part])}] [expr {round($sum_y / [llength $part])}]]
  lappend rows $row
  foreach entry $part {
    lassign $entry gate_name ram_name x y
    set gate [$block findInst $gate_name]
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$row findITerm Y] getNet]
    lappend ram_buffers [list $gate $ram_name]
  }
}
set row_x [expr {round([tcl::mathop::+ {*}[lmap row $rows {lindex [$row getLocation] 0}]] / double([llength $rows]))}]
set row_y [lindex [[lindex $rows 0] getLocation] 1]

proc connect_rows {rows net} {
  foreach row $rows {
    if {$net eq "NULL"} {
      [$row findITerm A] disconnect
    } else {
      [$row findITerm A] connect $net
    }
  }
}

# Each RAM's gate sized to the aim, and the largest miss returned
proc size_ram_buffers {ram_buffers aim} {
  set worst 0.0
  foreach entry $ram_buffers {
    lassign $entry gate ram_name
    set best_error inf
    foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC} {
      foreach flavor {SL L} {
        $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
        set error [expr {abs([get_property [get_pins $ram_name/clk] arrival_max_rise] - $aim)}]
        if {$error < $best_error} {
          set best ${size}_ASAP7_75t_$flavor
          set best_error $error
        }
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $best]
    set worst [expr {max($worst, $best_error)}]
  }
  return $worst
}

# Branch nets whose arrival lies 60 to 140 ps before the aim, nearest the
# row first
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || ![branch_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  lassign [$driver getLocation] x y
  if {$arrival >= $aim - 140.0 && $arrival <= $aim - 60.0} {
    lappend feeds [list [expr {abs($x - $row_x) + abs($y - $row_y)}] $net]
  }
}
set best_worst inf
foreach entry [lrange [lsort -integer -index 0 $feeds] 0 5] {
  lassign $entry distance net
  connect_rows $rows $net
  estimate_parasitics -placement
  set worst [size_ram_buffers $ram_buffers $aim]
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_feed $net
  }
  connect_rows $rows NULL
}

# One more way in: a feed buffer beside the centre buffer, on the trunk,
# which reaches the row earlier than any branch net of the register tree,
# tried at each size
set centre [$block findInst clock_centre]
set feed [new_clock_buffer clock_ram_feed BUFx24_ASAP7_75t_SL {*}[$centre getLocation]]
[$feed findITerm A] connect [[$centre findITerm A] getNet]
connect_rows $rows [[$feed findITerm Y] getNet]
set feed_size ""
foreach size {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
  $feed swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
  estimate_parasitics -placement
  set worst [size_ram_buffers $ram_buffers $aim]
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_feed [[$feed findITerm Y] getNet]
    set feed_size $size
  }
}
connect_rows $rows NULL
if {$feed_size eq ""} {
  set feed_net [[$feed findITerm Y] getNet]
  odb::dbInst_destroy $feed
  odb::dbNet_destroy $feed_net
} else {
  $feed swapMaster [$db findMaster ${feed_size}_ASAP7_75t_SL]
  assign_ndr -ndr clock_spacing -net [$best_feed getName]
}
connect_rows $rows $best_feed
# The row nets lie above the RAMs' own nets and take the trunk's rule.
foreach row $rows {
  assign_ndr -ndr clock_spacing -net [[[$row findITerm Y] getNet] getName]
}
estimate_parasitics -placement
size_ram_buffers $ram_buffers $aim
puts [format "Clock plan: balanced registers at %.1f ps, RAM row fed from %s" $mean [$best_feed getName]]
foreach entry $ram_buffers {
  lassign $entry gate ram_name
  puts [format "Clock plan: %s %s, %+.1f ps from the balanced mean" $ram_name [[$gate getMaster] getName] \
    [expr {[get_property [get_pins $ram_name/clk] arrival_max_rise] - $mean}]]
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
