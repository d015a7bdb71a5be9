# The port-buffer ECO on a layout where routing blockages cover the pin of
# scan_in[3], whose buffer it moves: the detailed route can't reach the pin
# cleanly, and the ECO must stop without writing its database.

rename detailed_route eco_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set box [[lindex [[$block findBTerm {scan_in[3]}] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 [expr {$y - 2 * $dbu}] [expr {3 * $dbu}] \
      [expr {$y + 2 * $dbu}]
  }
  puts "FAULT: routing blockages on M2 to M5 over the pin of scan_in\[3\]"
  rename detailed_route {}
  rename eco_detailed_route detailed_route
  detailed_route {*}$args
}

source [file join [file dirname [info script]] .. .. flow port_eco.tcl]
