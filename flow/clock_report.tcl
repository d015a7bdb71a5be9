# Clock tree of a layout at one corner: arrival by branch, gated against
# ungated, and each clock gate against the centroid of its registers

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set corner $::env(CLOCK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$library
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram_256x64.lib
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source [file join [file dirname [info script]] wire_rc.tcl]
  estimate_parasitics -placement
}
unset_timing_derate
source [file join [file dirname [info script]] clock_groups.tcl]
set port_group [dict create]
foreach name [port_sinks] {
  dict set port_group $name 1
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock input of a tree cell
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc arrival {inst_name pin {edge arrival_max_rise}} {
  set value [get_property [get_pins $inst_name/$pin] $edge]
  return [expr {$value eq "" ? "nan" : $value}]
}

# Sinks of clk: scan flops and RAM clock pins
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks [list $inst clk]
  } elseif {[string match SDF* [$master getName]]} {
    lappend sinks [list $inst CLK]
  }
}

# Each sink's path up to the port: levels, the first clock gate on the way,
# and whether it reaches clk at all
set rows {}
set early_times {}
set gate_sinks [dict create]
foreach sink $sinks {
  lassign $sink inst pin
  set net [[$inst findITerm $pin] getNet]
  set levels 0
  set gate ""
  set root ""
  set leaf_driver ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {$leaf_driver eq ""} {
      set leaf_driver [$driver getName]
    }
    incr levels
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$root ne "clk"} {
    continue
  }
  set time [arrival [$inst getName] $pin]
  lappend early_times [arrival [$inst getName] $pin arrival_min_rise]
  lappend rows [list [$inst getName] $time $levels $gate $leaf_driver [$inst isBlock] \
    [arrival [$inst getName] $pin arrival_min_rise]]
  if {$gate ne ""} {
    lassign [$inst getLocation] x y
    dict lappend gate_sinks $gate [list $x $y $time]
  }
}

proc summary {label times} {
  if {[llength $times] == 0} {
    return [format "%-28s none" $label]
  }
  set sorted [lsort -real $times]
  set total 0.0
  foreach time $sorted {
    set total [expr {$total + $time}]
  }
  return [format "%-28s %6d pins  %7.1f min  %7.1f mean  %7.1f max ps" $label [llength $sorted] \
    [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# Arrival by group
# The balanced set is every register outside the port group, gated or not.
set gated {}
set ungated {}
set rams {}
set ports {}
set balanced_early {}
set port_early {}
set ram_early {}
set by_levels [dict create]
foreach row $rows {
  lassign $row name time levels gate leaf is_ram early
  if {$is_ram} {
    lappend rams $time
    lappend ram_early $early
  } elseif {[dict exists $port_group $name]} {
    lappend ports $time
    lappend port_early $early
  } elseif {$gate ne ""} {
    lappend gated $time
    lappend balanced_early $early
  } else {
    lappend ungated $time
    lappend balanced_early $early
  }
  dict lappend by_levels $levels $time
}
puts "== clk arrival at $corner, derates off"
puts [summary "all sinks" [concat $gated $ungated $rams $ports]]
puts [summary "balanced, ungated" $ungated]
puts [summary "balanced, behind a gate" $gated]
puts [summary "balanced, early arrival" $balanced_early]
puts [summary "port group" $ports]
puts [summary "port group, early arrival" $port_early]
puts [summary "RAM clock pins" $rams]
puts [summary "RAM clock pins, early arrival" $ram_early]
puts [summary "all sinks, early arrival" $early_times]
set balanced_late [concat $gated $ungated]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "balanced set: late spread %.1f ps, latest late against earliest early %.1f ps, mean %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$balanced_late] - [tcl::mathfunc::min {*}$balanced_late]}] \
  [expr {[tcl::mathfunc::max {*}$balanced_late] - [tcl::mathfunc::min {*}$balanced_early]}] [mean $balanced_late]]
if {[llength $ports]} {
  puts [format "port group against the balanced mean: %+.1f ps mean, %+.1f to %+.1f ps" \
    [expr {[mean $ports] - [mean $balanced_late]}] [expr {[tcl::mathfunc::min {*}$port_early] - [mean $balanced_late]}] \
    [expr {[tcl::mathfunc::max {*}$ports] - [mean $balanced_late]}]]
}
puts [format "RAM clock pins against the balanced mean: %+.1f ps mean, %+.1f to %+.1f ps" \
  [expr {[mean $rams] - [mean $balanced_late]}] [expr {[tcl::mathfunc::min {*}$ram_early] - [mean $balanced_late]}] \
  [expr {[tcl::mathfunc::max {*}$rams] - [mean $balanced_late]}]]
set all_late [concat $gated $ungated $rams $ports]
puts [format "all register and RAM pins (release 1.1's measure): late spread %.1f ps, latest late against earliest early %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}] \
  [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$early_times]}]]
foreach levels [lsort -integer [dict keys $by_levels]] {
  puts [summary "$levels cells from clk" [dict get $by_levels $levels]]
}

# The latest and earliest sinks
puts "== latest 15 sinks"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 14] {
  lassign $row name time levels gate leaf
  puts [format "%7.1f ps  %2d levels  gate %-28s leaf %-24s %s" $time $levels [expr {$gate eq "" ? "-" : $gate}] $leaf $name]
}
puts "== earliest 5 sinks"
foreach row [lrange [lsort -real -index 1 $rows] 0 4] {
  lassign $row name time levels gate leaf
  puts [format "%7.1f ps  %2d levels  gate %-28s leaf %-24s %s" $time $levels [expr {$gate eq "" ? "-" : $gate}] $leaf $name]
}

# Clock gates: place against their registers' centroid, arrival at the gate
# and the spread of its registers
puts "== clock gates, by latest register"
set gate_rows {}
dict for {gate members} $gate_sinks {
  set sum_x 0.0
  set sum_y 0.0
  set times {}
  foreach member $members {
    lassign $member x y time
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend times $time
  }
  set count [llength $members]
  set inst [$block findInst $gate]
  lassign [$inst getLocation] gate_x gate_y
  set offset [expr {abs($gate_x - $sum_x / $count) + abs($gate_y - $sum_y / $count)}]
  set times [lsort -real $times]
  lappend gate_rows [list $gate $count [expr {$offset / double([$block getDbUnitsPerMicron])}] [arrival $gate CLK] [arrival $gate GCLK] \
    [lindex $times 0] [lindex $times end] [[$inst getMaster] getName]]
}
set offsets {}
foreach row [lsort -real -decreasing -index 6 $gate_rows] {
  lassign $row gate count offset at_input at_output earliest latest master
  lappend offsets $offset
  puts [format "%-30s %-20s %4d regs  %6.1f um off centroid  CLK %6.1f  GCLK %6.1f  regs %6.1f to %6.1f ps" \
    $gate $master $count $offset $at_input $at_output $earliest $latest]
}
puts [format "== %d gates, centroid offset mean %.1f um, max %.1f um" [llength $offsets] \
  [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / [llength $offsets] : 0}] \
  [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0}]]

