# Outline and starting utilization of the floorplan that sized the block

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

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

read_db $::env(TARGETS_FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 1.6) <= 0.01}] [format "aspect ratio %.3f:1, target 1.6:1" $ratio]

# Tap cells are not yet placed at this step, so every cell counts.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 44.0) <= 1.0}] \
  [format "starting utilization %.1f%%, target 44%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

exit [expr {$failures ? 1 : 0}]
