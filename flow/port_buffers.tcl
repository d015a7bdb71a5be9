# Port buffers
# The first cell behind each signal input and the cell that drives each
# signal output, with the Manhattan distance in um from the centre of the
# port's pin to the centre of that cell's pin on the port net. A port with
# no cell on its net (an unread input) is given with an empty cell.
# Ports named in skip are left out. Returns a list of {port direction
# instance pin distance}.

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc port_buffers {{skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $skip} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      error "port [$bterm getName] has [llength $pins] pins"
    }
    lassign [box_centre [[lindex $pins 0] getBBox]] px py
    set cells {}
    foreach iterm [$net getITerms] {
      if {$direction eq "input" || [$iterm isOutputSignal]} {
        lappend cells $iterm
      }
    }
    if {[llength $cells] == 0} {
      lappend found [list [$bterm getName] $direction "" "" ""]
      continue
    }
    if {[llength $cells] > 1} {
      error "port [$bterm getName] reaches [llength $cells] cells, where one buffer was expected"
    }
    set iterm [lindex $cells 0]
    lassign [box_centre [$iterm getBBox]] cx cy
    set distance [expr {(abs($cx - $px) + abs($cy - $py)) / $dbu}]
    lappend found [list [$bterm getName] $direction [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
  }
  return $found
}
