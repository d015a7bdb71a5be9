# ECO on the routed block: hold and setup repaired on extracted parasitics,
# with placement and routing changed incrementally

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets follow the routed tree, as at sign-off.
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)

proc cell_list {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

set rules $::env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $rules
set before [cell_list]
report_state "before the ECO"

# The clock tree trimmed on the extracted wires by flow/clock_trim.tcl,
# with the derates off as the clock targets measure it, and then the
# constraints again
source [file join [file dirname [info script]] .. flow clock_trim.tcl]
unset_timing_derate
set trimmed [trim_clock 28.5]
puts "ECO: [llength $trimmed] clock cells swapped from SLVT to LVT"
puts "ECO: [hasten_latest] leaf buffers of the latest registers one size up"
set ram_miss [trim_ram_branch]
puts [format "ECO: RAM clock pins at most %.1f ps from their planned offsets" $ram_miss]
source $::env(PSE_SDC_FILE)
report_state "after the clock trim"

# The flow's repairs work on estimated wires, so the routed block can come
# out with less hold slack than they aimed at. Hold inside a block reads 4 to
# 6 ps worse in flat timing at the top than alone, so every endpoint is
# brought to 6 ps on the extracted wires.
remove_fillers

# Setup is repaired up to 40 ps at SS in the faster grade, which the layout
# is built for, so that the release keeps release 1.1's +37.9 ps there with
# the few picoseconds by which this timing differs from sign-off's.
repair_routed_timing -setup_margin 40 -hold_margin 6 \
  -extract_args [list -ext_model_file $rules]
extract_parasitics -for_timing -ext_model_file $rules
report_state "after the timing repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What changed, cell by cell
set after [cell_list]
set added 0
set removed 0
set resized 0
set moved 0
set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.txt w]
dict for {name entry} $after {
  if {[string match FILLER* $name]} {
    continue
  }
  lassign $entry master x y
  if {![dict exists $before $name]} {
    puts $changes "added $name $master"
    incr added
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  if {$old_master ne $master} {
    puts $changes "resized $name $old_master $master"
    incr resized
  }
  if {$old_x != $x || $old_y != $y} {
    puts $changes "moved $name"
    incr moved
  }
}
dict for {name entry} $before {
  if {![string match FILLER* $name] && ![dict exists $after $name]} {
    puts $changes "removed $name [lindex $entry 0]"
    incr removed
  }
}
close $changes
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved (reports/5_4_eco_changes.txt)"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
