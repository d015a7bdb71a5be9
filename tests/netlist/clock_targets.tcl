# Clock targets of a routed layout at one corner
#
# The balanced set is every register clock pin of clk outside a planned
# group. Its spread is the latest late arrival against the earliest early
# one, with derates off, and must stay within the timing plan's 30 ps. Each
# planned group must arrive within 10 ps of its offset from the balanced
# mean. The spread over every register and RAM pin, the measure of release
# 1.1, is printed for comparison and not judged. The balanced set must also
# arrive before release 1.1's latest arrival, and every clock net above the
# leaves must carry a non-default rule. An ECO's layout is also held to the
# bars of the release that it changes (CLOCK_BARS).

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TARGETS_CORNER)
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

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
source $project/flow/clock_groups.tcl

# A routed block must have its tree.
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree 1
  }
}
if {!$tree} {
  verdict 0 "$corner: no clock tree on clk"
  exit 1
}

set lib_dir $platform/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$library
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram_256x64.lib
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_spef $::env(TARGETS_SPEF)
unset_timing_derate

proc arrivals {names pin} {
  set late {}
  set early {}
  foreach name $names {
    set timer_pin [get_pins $name/$pin]
    lappend late [get_property $timer_pin arrival_max_rise]
    lappend early [get_property $timer_pin arrival_min_rise]
  }
  return [list $late $early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Balanced set
set grouped {}
dict for {group plan} $::clock_group_offsets {
  lappend grouped {*}[${group}_sinks]
}
lassign [arrivals [balanced_sinks $grouped] CLK] late early
set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
set balanced_mean [mean $late]
verdict [expr {$spread <= 30.0}] [format "%s clk balanced set: spread %.1f ps, at most 30 ps (%d pins, late %.1f to %.1f ps, mean %.1f ps, earliest early %.1f ps)" \
  $corner $spread [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $balanced_mean [tcl::mathfunc::min {*}$early]]
set all_late $late
set all_early $early

# Insertion delay against release 1.1's latest register or RAM arrival
set release_latest [dict get {SS 231.3 FF 148.7} $corner]
verdict [expr {[tcl::mathfunc::max {*}$late] < $release_latest}] [format "%s clk balanced set: latest arrival %.1f ps, below release 1.1's %.1f ps" \
  $corner [tcl::mathfunc::max {*}$late] $release_latest]

# Bars of a released layout, for an ECO that must keep them: CLOCK_BARS
# holds the latest arrival and the spread at each corner, as in
# "SS 210.8 27.6 FF 144.1 20.2", and CLOCK_BAR_TOLERANCE what rerouted wires
# may add to either.
if {[info exists ::env(CLOCK_BARS)] && $::env(CLOCK_BARS) ne ""} {
  set bars [dict create]
  foreach {name latest_bar spread_bar} $::env(CLOCK_BARS) {
    dict set bars $name [list $latest_bar $spread_bar]
  }
  if {![dict exists $bars $corner]} {
    verdict 0 "$corner: no bars in CLOCK_BARS ($::env(CLOCK_BARS))"
  } else {
    lassign [dict get $bars $corner] latest_bar spread_bar
    set tolerance $::env(CLOCK_BAR_TOLERANCE)
    set latest [tcl::mathfunc::max {*}$late]
    verdict [expr {$latest <= $latest_bar + $tolerance}] [format \
      "%s clk balanced set: latest arrival %.2f ps, at most the release's %.1f ps with %.1f ps for rerouted wires" \
      $corner $latest $latest_bar $tolerance]
    verdict [expr {$spread <= $spread_bar + $tolerance}] [format \
      "%s clk balanced set: spread %.2f ps, at most the release's %.1f ps with %.1f ps for rerouted wires" \
      $corner $spread $spread_bar $tolerance]
  }
}

# Planned groups
# CLOCK_PLAN_SHIFT moves every planned offset, so that the check can be
# seen to fail on a plan that the layout does not follow.
set shift [expr {[info exists ::env(CLOCK_PLAN_SHIFT)] ? $::env(CLOCK_PLAN_SHIFT) : 0.0}]
dict for {group plan} $::clock_group_offsets {
  set planned [expr {[dict get $plan $corner] + $shift}]
  set pin [expr {$group eq "ram" ? "clk" : "CLK"}]
  lassign [arrivals [${group}_sinks] $pin] late early
  set offsets {}
  foreach arrival $late {
    lappend offsets [expr {$arrival - $balanced_mean}]
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  verdict [expr {$low >= $planned - 10.0 && $high <= $planned + 10.0}] \
    [format "%s clk %s group: %+.1f to %+.1f ps from the balanced mean, planned %+.1f ps within 10 ps (%d pins, late %.1f to %.1f ps)" \
    $corner $group $low $high $planned [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  lappend all_late {*}$late
  lappend all_early {*}$early
}
puts [format "INFO %s clk over every register and RAM pin (release 1.1's measure): %.1f ps, not judged" $corner \
  [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]

# Wire rule above the leaves: every clk net that reaches no register or RAM
# clock pin carries a non-default rule
set plain 0
set upper 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match SDF* [$master getName]])} {
      set leaf 1
    }
  }
  if {$leaf || [clock_root $net] ne "clk"} {
    continue
  }
  incr upper
  if {[$net getNonDefaultRule] eq "NULL"} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "$corner clk: $plain of $upper nets above the leaves without a non-default rule"

# cfg_clk, whose registers form one set
sta::redirect_string_begin
report_clock_latency -clock cfg_clk
set text [sta::redirect_string_end]
if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $text -> earliest latest]} {
  verdict 0 "$corner cfg_clk: unreadable latency report"
  puts $text
} else {
  verdict [expr {$latest - $earliest <= 30.0}] [format "%s cfg_clk spread %.1f ps, at most 30 ps (insertion delay %.1f to %.1f ps)" \
    $corner [expr {$latest - $earliest}] $earliest $latest]
}

puts "$failures clock targets missed"
exit [expr {$failures ? 1 : 0}]
