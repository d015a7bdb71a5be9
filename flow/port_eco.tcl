# ECO on the released layout: each port buffer that lies beyond the bound
# (PORT_BUFFER_BOUND, um) moves to a legal site at its pin, and only the
# nets whose pins moved are routed again. Runs as a stage of its own flow
# variant, from the base variant's final database, and writes this variant's
# 5_route.odb and 5_route.sdc for the finishing steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] port_buffers.tcl]

set block [ord::get_db_block]
set bound $::env(PORT_BUFFER_BOUND)

# Port budgets follow the routed tree, as at sign-off.
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)

# Timing sees extracted wires through a SPEF.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

# Worst slack through a pin, with the flow's constraints (1.1 GHz, scan_en
# free, so that shift paths are timed too)
proc worst_through {pin side corner} {
  set paths [find_timing_paths -through $pin -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# Setup at the slow corner and hold at the fast one through every pin of
# the nets given
proc judge {nets} {
  set found {}
  foreach name $nets {
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    if {[llength $pins] == 0} {
      error "net $name has no pins"
    }
    foreach pin $pins {
      dict set found [get_full_name $pin] [list [worst_through $pin max slow] [worst_through $pin min fast] $name]
    }
  }
  return $found
}

proc signal_nets {inst {types SIGNAL}} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in $types} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}

# Legal sites for the cells named, every other cell locked
proc legalize {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The nets named routed again, the rest as they are. If the router stops on
# nets that nobody touched, their wires are destroyed and the route runs
# once more; those nets are returned.
proc reroute {nets round} {
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt -verbose 1]
  set cleared {}
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      break
    }
    if {$attempt == 2 || ![string match *DRT-1231* $message]} {
      error "ECO: detailed routing stopped: $message"
    }
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$block findNet [string trim $word ".,:;"]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
    puts "ECO: detailed routing stopped ($message); [llength $cleared] nets cleared for a second route"
  }
  foreach name [concat $nets $cleared] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "ECO: net $name has no wires after detailed routing"
    }
  }
  set violations [detailed_route_num_drvs]
  puts "ECO: round $round, $violations routing violations"
  if {$violations != 0} {
    error "ECO: $violations routing violations remain"
  }
  return $cleared
}

# A moved path is broken if its hold at the fast corner falls below 6 ps or
# its setup at the slow corner more than 1 ps below the release's.
proc broken {before after} {
  set found {}
  dict for {pin figures} $after {
    lassign $figures setup hold net
    set was [expr {[dict exists $before $pin] ? [dict get $before $pin] : {"" ""}}]
    lassign $was setup_before hold_before
    set text [format "ECO: path through %s: setup at SS %s ps (was %s), hold at FF %s ps (was %s)" $pin \
      {*}[lmap value [list $setup $setup_before $hold $hold_before] {
        expr {$value eq "" ? "none" : [format %.1f $value]}
      }]]
    set bad {}
    if {$hold ne "" && $hold < 6.0} {
      lappend bad hold
    }
    if {$setup ne "" && $setup_before ne "" && $setup < $setup_before - 1.0} {
      lappend bad setup
    }
    if {[llength $bad]} {
      dict set found $pin [list $net $bad]
      puts "$text: broken ([join $bad {, }])"
    } else {
      puts $text
    }
  }
  return $found
}

# Buffers beyond the bound, and the nets on their pins
set moves {}
set nets {}
foreach entry [port_buffers] {
  lassign $entry port direction name pin distance
  if {$name eq "" || $distance <= $bound} {
    continue
  }
  lappend moves [list $port $direction $name $distance]
  lappend nets {*}[signal_nets [$block findInst $name]]
}
set nets [lsort -unique $nets]
puts "ECO: [llength $moves] port buffers beyond $bound um, on [llength $nets] nets"

extract 6_0_eco_start
set before_timing [judge $nets]
set before [cells]

remove_fillers
global_route -start_incremental

# Each buffer goes to the core's edge at its pin, and the legalizer finds
# the nearest free site.
set core [$block getCoreArea]
foreach move $moves {
  lassign $move port direction name distance
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [box_centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] px py
  set x [expr {min(max(round($px - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($py - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}
legalize [lmap move $moves { lindex $move 2 }]
foreach move $moves {
  lassign $move port direction name distance
  set entry [lsearch -inline -exact -index 0 [port_buffers] $port]
  puts [format "ECO: %s %s moved from %.1f to %.1f um of its pin" $port $name $distance [lindex $entry 4]]
}
set cleared [reroute $nets 1]
extract 6_0_eco_routed
set after_timing [judge $nets]
set faults [broken $before_timing $after_timing]

# Repairs, on the moved paths alone
# - an input's hold: a new BUFx2 takes the moved buffer's old site, between
#   it and the rest of the path, which keeps its old wire and gains a stage
# - an output's setup: its driver, which now takes the long wire, one size
#   up at a time within its family
set origins {}
foreach move $moves {
  dict set origins [lindex $move 2] [lrange [dict get $before [lindex $move 2]] 1 2]
}
set repairs {}
set added {}
set unrepaired {}
for {set round 2} {[dict size $faults] && $round <= 6} {incr round} {
  set touched {}
  set placed {}
  global_route -start_incremental
  foreach move $moves {
    lassign $move port direction name distance
    set inst [$block findInst $name]
    set kinds {}
    dict for {pin entry} $faults {
      lassign $entry net bad
      if {$net in [signal_nets $inst] || ([dict exists $added $port]
          && $net in [signal_nets [$block findInst [dict get $added $port]]])} {
        lappend kinds {*}$bad
      }
    }
    if {![llength $kinds] || $port in $unrepaired} {
      continue
    }
    set label [string map {[ _ ] {}} $port]
    if {$direction eq "input" && "hold" in $kinds && ![dict exists $added $port]} {
      set net [[$inst findITerm Y] getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_${label}_buffer]
      set wire [odb::dbNet_create $block eco_${label}_net]
      $wire setSigType SIGNAL
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $wire
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $wire
      $buffer setLocation {*}[dict get $origins $name]
      $buffer setPlacementStatus PLACED
      dict set added $port [$buffer getName]
      lappend repairs "$port: BUFx2 [$buffer getName] at the old site of $name, for hold"
      lappend touched [$net getName] [$wire getName]
      lappend placed [$buffer getName]
    } elseif {$direction eq "output" && "setup" in $kinds && "hold" ni $kinds} {
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $master -> stem size tail]} {
        error "ECO: no size family for $master, the driver of $port"
      }
      set next ""
      for {set step [expr {$size + 1}]} {$step <= 4 && $next eq ""} {incr step} {
        set next [[ord::get_db] findMaster $stem$step$tail]
      }
      if {$next eq "" || $next eq "NULL"} {
        lappend unrepaired $port
        puts "ECO: [$driver getName] ($master) is the largest of its family, and the setup of $port stays broken"
        continue
      }
      # The new size has its own pin shapes, the clock pin's too, so every
      # net on the driver is routed again.
      $driver swapMaster $next
      lappend repairs "$port: [$driver getName] $master to [$next getName] for setup"
      lappend touched {*}[signal_nets $driver {SIGNAL CLOCK}]
      lappend placed [$driver getName]
    } else {
      error "ECO: no further repair for the [join [lsort -unique $kinds] { and }] of $port"
    }
  }
  if {![llength $placed]} {
    break
  }
  global_connect
  legalize $placed
  lappend cleared {*}[reroute [lsort -unique $touched] $round]
  set nets [lsort -unique [concat $nets $touched]]
  extract 6_0_eco_repair_$round
  set faults [broken $before_timing [judge $nets]]
}
foreach repair $repairs {
  puts "ECO: repaired $repair"
}
puts "ECO: [dict size $faults] moved paths broken"
dict for {pin entry} $faults {
  puts "ECO: still broken: $pin ([join [lindex $entry 1] {, }])"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What changed, cell by cell, fill aside, and the nets routed again
set after [cells]
set changes [open $::env(REPORTS_DIR)/6_0_eco_changes.txt w]
dict for {name entry} $after {
  if {[string match FILLER* $name]} {
    continue
  }
  lassign $entry master x y
  if {![dict exists $before $name]} {
    puts $changes "added $name $master"
  } else {
    lassign [dict get $before $name] old_master old_x old_y
    if {$old_master ne $master} {
      puts $changes "resized $name $old_master $master"
    }
    if {$old_x != $x || $old_y != $y} {
      puts $changes "moved $name"
    }
  }
}
dict for {name entry} $before {
  if {![string match FILLER* $name] && ![dict exists $after $name]} {
    puts $changes "removed $name [lindex $entry 0]"
  }
}
foreach name $nets {
  set type [[$block findNet $name] getSigType]
  puts $changes "rerouted $name[expr {$type eq "CLOCK" ? " (clock)" : ""}]"
}
foreach name [lsort -unique $cleared] {
  puts $changes "rerouted after a stop $name"
}
close $changes

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "ECO: done"
