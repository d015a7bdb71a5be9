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
