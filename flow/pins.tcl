# Pins from the pin order file: south edge on M5, west edge on M4

# Pin order by edge, with buses spelled out bit by bit
set order [dict create]
set edge ""
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$line in {south west north east}} {
    set edge $line
  } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend order $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend order $edge $line
  }
}
close $file

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Every port must be listed exactly once.
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [lsearch -all -exact $listed $name]] != 1} {
    error "Port $name is not listed exactly once in $::env(PIN_ORDER_FILE)."
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "$name in $::env(PIN_ORDER_FILE) is no port of the design."
  }
}

# South edge
# The candidate lanes and the CU stream share one channel at the top level,
# so they spread evenly over the whole edge.
set south [dict get $order south]
set start 2.0
set pitch [expr {($die_width - 2.0 * $start) / ([llength $south] - 1)}]
set index 0
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [expr {$start + $index * $pitch}] 0] \
    -pin_size {0.024 0.096} -force_to_die_boundary
  incr index
}

# West edge
# The register port, clocks, resets and test pins stay below the macro row
# on the north edge, with 8 um to spare under it.
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {max($macro_height, [ord::dbu_to_microns [$master getHeight]])}]
  }
}
set west [dict get $order west]
set top [expr {$die_height - $macro_height - 8.0}]
set pitch [expr {($top - $start) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$start + $index * $pitch}]] \
    -pin_size {0.096 0.024} -force_to_die_boundary
  incr index
}
