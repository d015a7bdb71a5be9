# Macro row on the north edge
#
# Logical bank k has its set 0 and set 1 banks back to back, set 0 to the
# west facing west (R0) and set 1 to the east facing east (MY), since every
# fakeram pin is on its west edge. The two decision banks form the middle
# pair. The pairs are spread so that the six pin channels are equally wide.

set block [ord::get_db_block]
set core [$block getCoreArea]
set pairs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {set[^.]*?([01])} $name -> bank_set]} {
    error "Macro $name is in no bank set."
  }
  if {[regexp {cost[^.]*?(\d)} $name -> bank]} {
    set slot [expr {$bank < 2 ? $bank : $bank + 1}]
  } elseif {[string match *decision* $name]} {
    set slot 2
  } else {
    error "Macro $name is neither a cost bank nor a decision bank."
  }
  dict set pairs $slot $bank_set $inst
}
if {[dict size $pairs] != 5} {
  error "Expected five bank pairs, found [dict size $pairs]."
}

# Channel width
set macro_width 0.0
dict for {slot pair} $pairs {
  dict for {bank_set inst} $pair {
    set macro_width [expr {$macro_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
}
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set channel [expr {($core_width - $macro_width) / 6.0}]
puts [format "Macro row: %.2f um of macros, six channels of %.2f um" $macro_width $channel]

# The row's top edge is flush with the core. Its bottom sits on the M4
# track grid, so that the RAM pins are on track.
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set x $core_left
foreach slot [lsort -integer [dict keys $pairs]] {
  set x [expr {$x + $channel}]
  foreach bank_set {0 1} orientation {R0 MY} {
    set inst [dict get $pairs $slot $bank_set]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {floor(([ord::dbu_to_microns [$core yMax]] - $height) / $track) * $track}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width}]
  }
}
