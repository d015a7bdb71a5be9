# Netlist of a layout database, and optionally a copy without the scan outputs

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

# The RTL ties the scan outputs low, so the equivalence check takes them off
# both sides. Their nets stay, as plain wires.
if {[info exists ::env(NETLIST_NO_SCAN_OUT)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog $::env(NETLIST_NO_SCAN_OUT)
}
