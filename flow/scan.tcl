# Scan insertion: swap the flops for scan flops, place once, then stitch
# eight chains by location (seven on clk, one on cfg_clk).
#
# Every ASAP7 scan flop has only QN, which inverts, so a chain's value flips
# at each flop. SE joins scan_en.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flop swap
# The scan twin keeps the name, drive and flavor of the plain flop.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "$master_name has no scan twin."
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped"
global_connect

# First placement, only to order the chains
global_placement -density [place_density_with_lb_addon]

# The clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock, with their places
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "Scan flop [$inst getName] is clocked by '$clock'."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Order of one chain: out along the upper half of its band from the west
# edge, back along the lower half, so both ends lie near the scan pins.
proc chain_order {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $members $half end]]
  return [lmap member [concat $upper $lower] {lindex $member 0}]
}

# Core clock chains 0 to 6 in horizontal bands, configuration chain 7
set chains {}
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set bands 7
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * [llength $core_flops] / $bands}]
  set last [expr {($band + 1) * [llength $core_flops] / $bands - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $flops cfg_clk]]

# A synchronizer's first stage is followed at once by its second, so that
# no chain ends on it and its output reaches no other flop.
set placed [dict create]
foreach chain $chains {
  foreach inst $chain {
    dict set placed [$inst getName] 1
  }
}
set partners [dict create]
foreach chain $chains {
  foreach inst $chain {
    set name [$inst getName]
    if {[string match *stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $placed $partner]} {
        error "Synchronizer stage $name has no second stage $partner."
      }
      dict set partners $partner $name
    }
  }
}
set ordered {}
foreach chain $chains {
  set kept {}
  foreach inst $chain {
    if {[dict exists $partners [$inst getName]]} {
      continue
    }
    lappend kept $inst
    if {[string match *stage1* [$inst getName]]} {
      lappend kept [$block findInst [string map {stage1 stage2} [$inst getName]]]
    }
  }
  lappend ordered $kept
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $ordered {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $report
puts "Scan: [llength $ordered] chains stitched"
