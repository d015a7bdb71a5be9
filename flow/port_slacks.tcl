# Port slacks
# One line for each port and check, with the clock at the port and, for an
# output, the data arrival at the pin. A reset has no clock, because its
# bound ignores clock latency.
set slacks [open $::env(TIMING_SLACKS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  set worst [dict create]
  foreach path $paths {
    set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
    set slack [get_property $path slack]
    if {[dict exists $worst $check] && [lindex [dict get $worst $check] 0] <= $slack} {
      continue
    }
    if {$direction eq "input"} {
      set clock [get_property $path startpoint_clock]
      set arrival ""
    } else {
      set clock [get_property $path endpoint_clock]
      set arrival [format %.3f [get_property [lindex [get_property $path points] end] arrival]]
    }
    set clock [expr {$clock in {NULL ""} ? "" : [get_full_name $clock]}]
    dict set worst $check [list $slack $clock $arrival]
  }
  foreach check {setup hold} {
    if {[dict exists $worst $check]} {
      lassign [dict get $worst $check] slack clock arrival
      puts $slacks [join [list $name $direction $check [format %.3f $slack] $clock $arrival] "\t"]
    } else {
      puts $slacks [join [list $name $direction $check none "" ""] "\t"]
    }
  }
}
close $slacks
