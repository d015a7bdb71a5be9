# SLVT share, clock tree and clock slew targets of a layout

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]

# SLVT share of the standard cells, physical-only cells left out
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {$cells ? 100.0 * $fast / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= 25.0}] [format "SLVT %d of %d cells (%.1f%%), at most 25%%" $fast $cells $share]

# Clock tree: skew and insertion delay per corner
# The tree exists once a buffer stands between a clock port and its sinks.
set tree 0
foreach clock_port {clk cfg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      set tree 1
    }
  }
}
# A routed block must have its tree (TARGETS_CLOCK_TREE=required).
set tree_required [expr {[info exists ::env(TARGETS_CLOCK_TREE)] && $::env(TARGETS_CLOCK_TREE) eq "required"}]
if {!$tree} {
  verdict [expr {!$tree_required}] "no clock tree in this layout, so no skew or insertion delay"
} else {
  set lib_dir $platform/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    set libraries {}
    foreach flavor {LVT SLVT} {
      lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    }
    lappend libraries $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram_256x64.lib
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc
  if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
    read_spef $::env(TARGETS_SPEF)
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # The timing plan allows about 30 ps of skew apart from its 5% derate, so
  # the derates are taken off before the tree is measured. Skew here is the
  # spread of clock arrival over the register and RAM clock pins of a clock.
  # Clock gates are left out, since they sit upstream by design. Insertion
  # delay has no target and is only reported.
  unset_timing_derate
  set skew_limit 30.0
  foreach corner {slow fast} {
    foreach clock {clk cfg_clk} {
      sta::redirect_string_begin
      report_clock_latency -clock $clock -corner $corner
      set text [sta::redirect_string_end]
      if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $text -> earliest latest]} {
        verdict 0 "$corner $clock: unreadable latency report"
        puts $text
        continue
      }
      set skew [expr {$latest - $earliest}]
      if {$skew > $skew_limit} {
        puts $text
      }
      verdict [expr {$skew <= $skew_limit}] [format "%s %s skew %.1f ps, at most %.0f ps (insertion delay %.1f to %.1f ps)" \
        $corner $clock $skew $skew_limit $earliest $latest]
    }
  }
}

# Slew limit on clock paths, if the constraints set one
set limited {}
foreach sdc [glob $project/constraints/*.sdc] {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend limited "[file tail $sdc]: [string trim $line]"
    }
  }
  close $file
}
if {[llength $limited] == 0} {
  puts "N/A the constraints set no slew limit on clock paths (set_max_transition -clock_path)"
} else {
  verdict 0 "clock path slew limit set ([join $limited {; }]) but not measured by this script"
}

puts "$failures targets missed"
exit [expr {$failures ? 1 : 0}]
