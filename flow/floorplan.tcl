# Block outline from the 1.6:1 rule at 44% starting utilization

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$::env(FLOORPLAN_CELL_AREA) ne ""} {
  puts [format "Floorplan: netlist cell area %.1f um2, frozen figure %s um2" $cell_area $::env(FLOORPLAN_CELL_AREA)]
  set cell_area $::env(FLOORPLAN_CELL_AREA)
}

# Core area for the target utilization. The die is 1.6 times as wide as it
# is high, and the core sits inside it by the margin on every side.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set ratio $::env(FLOORPLAN_ASPECT_RATIO)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $ratio
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {$ratio * $die_height}]

# Snap the core to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
