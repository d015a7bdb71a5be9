# Port buffers at their pins
# Global placement pulls each port buffer towards the logic behind it, which
# left some of them 60 to 90 um from their pins, beyond the specification's
# bound. Each one goes to the core's edge at its pin, and detailed placement
# then finds the nearest free site. The wire between the buffer and the logic
# is repaired with the rest of the design.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input[0-9]*} [$inst getName]] && ![string match {output[0-9]*} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set x [expr {min(max(round($px - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($py - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers placed at their pins: $moved"

# Placed design as DEF, for the early sign-off run and the floorplan check
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
