# Every port buffer within the specification's bound of its pin, on a
# layout read from DEF (PORT_DEF), with the bound in um (PORT_BUFFER_BOUND).
# The table of all ports goes to PORT_BUFFERS_OUT. A placed design has no
# clock tree yet, and PORT_SKIP names the clock ports to leave out.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PORT_DEF)
source [file join [file dirname [info script]] port_buffers.tcl]

set bound $::env(PORT_BUFFER_BOUND)
set table [open $::env(PORT_BUFFERS_OUT) w]
puts $table "port\tdirection\tcell\tpin\tdistance_um"
set over {}
set worst {"" 0.0}
set count 0
set skip {}
if {[info exists ::env(PORT_SKIP)]} {
  set skip $::env(PORT_SKIP)
}
foreach entry [port_buffers $skip] {
  lassign $entry port direction inst pin distance
  if {$inst eq ""} {
    puts $table "$port\t$direction\t\t\t"
    continue
  }
  incr count
  puts $table [format "%s\t%s\t%s\t%s\t%.1f" $port $direction $inst $pin $distance]
  if {$distance > [lindex $worst 1]} {
    set worst [list $port $distance]
  }
  if {$distance > $bound} {
    lappend over [format "    %s: %s %.1f um from its pin" $port $inst $distance]
  }
}
close $table
if {$count == 0} {
  puts "FAIL no port buffer found in $::env(PORT_DEF)"
  exit 1
}
if {[llength $over]} {
  puts "FAIL [llength $over] of $count port buffers beyond $bound um of their pins"
  puts [join $over "\n"]
  exit 1
}
puts [format "PASS %d port buffers within %s um of their pins, the farthest %.1f um (%s)" \
  $count $bound [lindex $worst 1] [lindex $worst 0]]
