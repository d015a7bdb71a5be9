# RAM clock pins come off the clock net before the tree is built

# The tree builder would give the ten RAMs a macro tree of their own, clocked
# well ahead of the registers, and hold repair would pay for the difference at
# every RAM input. cts.tcl joins them to the register tree instead.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  [$inst findITerm clk] disconnect
  lappend ::ram_clock_pins [$inst getName]
}
puts "Clock tree: [llength $::ram_clock_pins] RAM clock pins held back"

# Clock gates at drive 4
# With ICGx1 the tree builder hangs a buffer below each gate, so that the
# gated registers sit one stage deeper than the others and came about 9 ps
# after them. A stronger gate can drive its own leaf cluster.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock tree: $gates clock gates at drive 4"
