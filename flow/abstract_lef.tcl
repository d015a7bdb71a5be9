# Abstract LEF of the routed block (ABSTRACT_DB to ABSTRACT_LEF)
#
# Signals use every layer from M1 to M7 over the whole die, so those are
# blocked whole. M8 and M9 carry only the power mesh, so they are blocked
# just where it runs and stay free for the top level between its straps.
# The M9 straps are the supply pins themselves.

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# Pins
# A supply strap comes with short stubs at both die edges, which lie inside
# it and are left out.
set supply_pin_boxes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set type [$bterm getSigType]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $type ;"
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts $lef "    PORT"
  set current ""
  set shapes [lsort -integer -index 1 [lsort -integer -index 2 [lsort -unique $shapes]]]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set inside 0
    foreach other $shapes {
      lassign $other other_layer a0 b0 a1 b1
      if {$other ne $shape && $other_layer eq $layer && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    if {$type in {POWER GROUND}} {
      lappend supply_pin_boxes $shape
    }
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
}

# Obstructions
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0.000 0.000 [microns [$die dx]] [microns [$die dy]] ;"
}

# Power mesh on M8 and M9, less the shapes that are supply pins already
foreach layer {M8 M9} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni $supply_pin_boxes} {
          lappend shapes $shape
        }
      }
    }
  }
  if {[llength $shapes]} {
    puts $lef "    LAYER $layer ;"
    foreach shape [lsort -integer -index 2 [lsort -integer -index 1 [lsort -unique $shapes]]] {
      lassign $shape layer x0 y0 x1 y1
      puts $lef "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
