# Hold buffers of a layout by the endpoint that they pad

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_groups.tcl]
set port_group [dict create]
foreach name [port_sinks] {
  dict set port_group $name 1
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# First register, RAM or clock gate enable pin downstream of a net, through
# up to eight levels of logic
proc endpoint {net} {
  set front [list $net]
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          return [list ram $pin $inst]
        }
        if {[string match ICG* [$master getName]] && $pin eq "ENA"} {
          return [list gate $pin $inst]
        }
        if {[string match SDF* [$master getName]]} {
          return [list flop $pin $inst]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      foreach bterm [$current getBTerms] {
        return [list port [$bterm getName] NULL]
      }
    }
    set front $next
  }
  return {unknown {} NULL}
}

# Whether a net is launched by a candidate port or by a register of the
# port group, through up to eight levels of logic
proc from_candidate_lane {net} {
  set front [list $net]
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[regexp $::candidate_port_pattern [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[dict exists $::port_group [$inst getName]]} {
            return 1
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set classes [dict create]
set total 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [endpoint [[$inst findITerm Y] getNet]] kind pin target
  switch $kind {
    flop {
      set name [$target getName]
      if {[dict exists $port_group $name] || [from_candidate_lane [[$inst findITerm A] getNet]]} {
        set class "candidate lanes: port group and its copies ($pin)"
      } elseif {$pin eq "SI"} {
        set class "scan input of a register"
      } elseif {[regexp {u_reg_front|u_reg_bridge|u_sync|u_reset} $name]} {
        set class "register of the crossings"
      } else {
        set class "functional input of a register ($pin)"
      }
    }
    ram {
      set class "RAM input"
    }
    gate {
      set class "clock gate enable of registers"
      foreach load [[[$target findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set class "clock gate enable of a RAM"
        }
      }
    }
    port {
      set class "output port"
    }
    default {
      set class "not traced"
    }
  }
  dict incr classes $class
}
puts [format "== %d hold buffers, %.1f um2" $total $area]
foreach class [lsort [dict keys $classes]] {
  puts [format "%6d  %s" [dict get $classes $class] $class]
}
