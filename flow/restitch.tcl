# Scan chains of clk stitched again once the clock tree stands

# At placement the chains follow location alone, so about half of their
# links join registers under different leaf nets of the tree, and most of
# those needed hold buffers in shift mode. Here each chain takes the
# registers of one leaf net after another, so that a link leaves its leaf net
# only where one cluster of registers ends. The seven clk chains keep their
# ports and balanced lengths; chain 7 on cfg_clk stays as it is.

set block [ord::get_db_block]
set chains 7

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The port of a clock pin's tree
proc ::scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chain ends: the net behind scan_in's input buffer, and the input of
# scan_out's output buffer. Repair may have put cells between these and the
# old first and last flops that also serve other logic, so nothing on the
# way is reused, and what then drives nothing is removed below.
proc ::scan_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc ::scan_tail_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set driver [::scan_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
    return [$driver findITerm A]
  }
  return $bterm
}

# Registers of clk by leaf net
set clusters [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [::scan_clock_port $inst] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend clusters [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  incr total
}

# Clusters from south to north, the registers of one cluster together, then
# cut into seven bands of equal length. A cluster cut by a band edge gives a
# piece to each band.
set order {}
dict for {leaf members} $clusters {
  set sum 0
  foreach member $members {
    incr sum [lindex $member 2]
  }
  lappend order [list $leaf [expr {double($sum) / [llength $members]}]]
}
set flat {}
foreach entry [lsort -real -index 1 $order] {
  foreach member [dict get $clusters [lindex $entry 0]] {
    lappend flat [list {*}$member [lindex $entry 0]]
  }
}

proc ::scan_centroid {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Registers of a piece by nearest neighbour, from the one nearest the end of
# the piece before
proc ::scan_walk {members from_x from_y} {
  set walk {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $from_x) + abs([lindex $member 2] - $from_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend walk $member
    lassign $member inst from_x from_y
  }
  return $walk
}

set new_chains {}
set core_box [$block getCoreArea]
for {set band 0} {$band < $chains} {incr band} {
  set first [expr {$band * $total / $chains}]
  set last [expr {($band + 1) * $total / $chains - 1}]
  set pieces [dict create]
  foreach member [lrange $flat $first $last] {
    dict lappend pieces [lindex $member 3] [lrange $member 0 2]
  }

  # Out along the upper half of the band from the west edge, back along the
  # lower half, as at placement
  set placed_pieces {}
  dict for {leaf members} $pieces {
    lappend placed_pieces [list $members {*}[::scan_centroid $members]]
  }
  set placed_pieces [lsort -real -index 2 $placed_pieces]
  set half [expr {[llength $placed_pieces] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $placed_pieces 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $placed_pieces $half end]]

  set chain {}
  set at_x [$core_box xMin]
  set at_y [lindex [lindex $upper 0] 2]
  foreach piece [concat $upper $lower] {
    foreach member [::scan_walk [lindex $piece 0] $at_x $at_y] {
      lappend chain [lindex $member 0]
      lassign $member inst at_x at_y
    }
  }
  lappend new_chains $chain
}

# A synchronizer's first stage is followed at once by its second, so that
# no chain ends on it and its output reaches no other flop.
set partners [dict create]
foreach chain $new_chains {
  foreach inst $chain {
    if {[string match *stage1* [$inst getName]]} {
      dict set partners [string map {stage1 stage2} [$inst getName]] 1
    }
  }
}
set ordered {}
foreach chain $new_chains {
  set kept {}
  foreach inst $chain {
    if {[dict exists $partners [$inst getName]]} {
      continue
    }
    lappend kept $inst
    if {[string match *stage1* [$inst getName]]} {
      set partner [$block findInst [string map {stage1 stage2} [$inst getName]]]
      if {$partner eq "NULL" || [::scan_clock_port $partner] ne "clk"} {
        error "Scan: synchronizer stage [$inst getName] has no second stage on clk"
      }
      lappend kept $partner
    }
  }
  lappend ordered $kept
}

# Chain ends before any pin is moved
set heads {}
set tails {}
for {set index 0} {$index < $chains} {incr index} {
  lappend heads [::scan_head_net "scan_in\[$index\]"]
  lappend tails [::scan_tail_pin "scan_out\[$index\]"]
}

# Stitching
set moved 0
set report [open $::env(REPORTS_DIR)/scan_chains_tree.txt w]
for {set index 0} {$index < $chains} {incr index} {
  set chain [lindex $ordered $index]
  set previous [lindex $heads $index]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "Scan: [$inst getName] has no QN net"
    }
  }
  set tail [lindex $tails $index]
  $tail disconnect
  $tail connect $previous
  puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# The cfg_clk chain keeps the line of the placement step's report.
set placed_report [open $::env(REPORTS_DIR)/scan_chains.txt]
set kept_line ""
foreach line [split [read $placed_report] "\n"] {
  if {[string match "chain 7: *" $line]} {
    set kept_line $line
  }
}
close $placed_report
if {$kept_line eq ""} {
  error "Scan: chain 7 is missing from the placement step's report"
}
puts $report $kept_line
close $report

# Buffers and inverters that only fed scan inputs now drive nothing.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "Scan: chains stitched again under the tree, $moved scan inputs moved, $removed cells without load removed"
