# Sink groups of clk
#
# The clock script, the clock report and the clock target check all find the
# groups here. Names are instance names.

# Planned groups and their offsets from the balanced mean, in ps at the
# slow and fast corners, as the specification derives them (Clocking)
set ::clock_group_offsets {ram {SS -38.0 FF -21.0}}

set ::candidate_port_pattern {^cand[01]_(valid|last|data\[\d+\])$}

# RAM clock pins
proc ram_sinks {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# Clock gates of the RAMs, one in each SRAM wrapper, by the RAM that each
# drives
proc ram_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach name [ram_sinks] {
    set net [[[$block findInst $name] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [list [[$iterm getInst] getName] $name]
      }
    }
  }
  if {[llength $gates] != [llength [ram_sinks]]} {
    error "[llength $gates] RAM clock gates found for [llength [ram_sinks]] RAMs"
  }
  return $gates
}

# Registers that capture the candidate ports
# A register belongs here when a candidate port reaches its D pin through
# logic alone, since its hold check is set by the port's 0 ps minimum input
# delay. The walk follows nets forward and stops at registers, clock gates
# and RAMs.
proc port_sinks {} {
  set block [ord::get_db_block]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[regexp $::candidate_port_pattern [$bterm getName]]} {
      lappend front [$bterm getNet]
    }
  }
  set seen [dict create]
  set names [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set names [$inst getName] 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort [dict keys $names]]
}

# Port that a clock pin's net comes from, through buffers, inverters and
# clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {A CLK} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set input [$driver findITerm $pin]
            break
          }
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Every other register clocked by clk
proc balanced_sinks {excluded} {
  set skip [dict create]
  foreach name $excluded {
    dict set skip $name 1
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $skip [$inst getName]]} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
