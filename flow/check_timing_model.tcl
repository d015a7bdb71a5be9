# Reads one Liberty model back as the top level would, in a one-cell top
# that carries every RTL port (MODEL_LIB, MODEL_WRAPPER, MODEL_TOP_SDC)

set here [file dirname [file normalize [info script]]]

read_liberty $::env(MODEL_LIB)
foreach lib $::env(MODEL_DRIVER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_WRAPPER)
link_design pse_views_check

# Ports
set missing 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [get_pins -quiet u_block/$name]
  if {[llength $pin] == 0} {
    puts "MISSING $name"
    incr missing
  } elseif {[get_property $pin direction] ne [get_property $port direction]} {
    puts "DIRECTION $name [get_property $pin direction]"
    incr missing
  }
}
puts "PORTS [llength [get_ports *]] MODEL [llength [get_pins u_block/*]] MISSING $missing"

# Top-level constraints
# The model holds the clock tree as clock tree paths, which count only with
# propagated clocks.
puts "SDC BEGIN"
read_sdc $::env(MODEL_TOP_SDC)
puts "SDC END"

source $here/port_slacks.tcl
puts "READ BACK DONE"
