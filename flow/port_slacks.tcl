# Port slacks
# One line for each port and check, with the clock at the port and, for an
# output, the data arrival at the pin. A reset has no clock, because its
# bound ignores clock latency. With TIMING_WIRES, a second file gives the
# worst path's wire at the port: the first cell's input pin of an input or
# the driving cell's output pin of an output, its cell, the wire's delay and
# the path's other end. The timer puts an input wire's delay into the
# assumed driver's, so an input's figure counts from the budget and holds
# both.
set slacks [open $::env(TIMING_SLACKS) w]
set wires [expr {[info exists ::env(TIMING_WIRES)] ? [open $::env(TIMING_WIRES) w] : ""}]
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
    set wire {}
    if {$wires ne ""} {
      set points [get_property $path points]
      if {$direction eq "input"} {
        lassign [lrange $points 0 1] from to
        set pin [get_property $to pin]
        set far [get_property $path endpoint]
      } else {
        lassign [lrange $points end-1 end] from to
        set pin [get_property $from pin]
        set far [get_property $path startpoint]
      }
      set delay [expr {[get_property $to arrival] - [get_property $from arrival]}]
      set wire [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        [format %.3f $delay] [get_full_name $far]]
    }
    dict set worst $check [list $slack $clock $arrival $wire]
  }
  foreach check {setup hold} {
    if {[dict exists $worst $check]} {
      lassign [dict get $worst $check] slack clock arrival wire
      puts $slacks [join [list $name $direction $check [format %.3f $slack] $clock $arrival] "\t"]
      if {$wires ne ""} {
        puts $wires [join [concat [list $name $direction $check] $wire] "\t"]
      }
    } else {
      puts $slacks [join [list $name $direction $check none "" ""] "\t"]
    }
  }
}
close $slacks
if {$wires ne ""} {
  close $wires
}
