# SLVT share and clock slew targets of a layout
#
# The clock tree targets are measured by clock_targets.tcl, one corner a run.

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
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

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]

# SLVT share of the standard cells, physical-only cells left out
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {$cells ? 100.0 * $fast / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= 25.0}] [format "SLVT %d of %d cells (%.1f%%), at most 25%%" $fast $cells $share]

# Slew limit on clock paths, if the constraints set one
set limited {}
foreach sdc [glob $project/constraints/*.sdc] {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend limited "[file tail $sdc]: [string trim $line]"
    }
  }
  close $file
}
if {[llength $limited] == 0} {
  puts "N/A the constraints set no slew limit on clock paths (set_max_transition -clock_path)"
} else {
  verdict 0 "clock path slew limit set ([join $limited {; }]) but not measured by this script"
}

puts "$failures targets missed"
exit [expr {$failures ? 1 : 0}]
