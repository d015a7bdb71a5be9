# Reads one Liberty model back through a wrapper that carries every RTL port
# (MODEL_LIB, MODEL_WRAPPER), and prints its CU clock-to-output times.

read_liberty $::env(MODEL_LIB)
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

# CU clock-to-output
# The model holds the clock tree as clock tree paths, which count only with
# propagated clocks. The load is the constraints' 5 fF.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set cu_outputs [get_ports {cu_valid cu_data[*]}]
set_output_delay 0 -clock clk $cu_outputs
set_load 5 $cu_outputs

foreach port $cu_outputs {
  set path [find_timing_paths -to $port -path_delay max]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "CLOCK_TO_OUTPUT %s %.2f" [get_full_name $port] $arrival]
}
