# Port timing of the routed block in one mode and corner

set here [file dirname [file normalize [info script]]]
set out [file normalize $::env(TIMING_OUT)]
file mkdir $out

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(TIMING_DEF)]} {
  # The layout from its DEF, with the macros' LEFs, so that the mean-arrival
  # helper leaves the RAMs out as sign-off does
  set platform $::env(TIMING_PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x34.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $::env(TIMING_DEF)
} elseif {[info exists ::env(TIMING_DB)]} {
  read_db $::env(TIMING_DB)
} else {
  read_verilog $::env(TIMING_NETLIST)
  link_design pse_top
}
read_spef $::env(TIMING_SPEF)

# Constraints
# The project's own constraints are read as sign-off reads them, from the
# project's root with the tree declared built. A handed file must stand
# alone, so it is read with nothing set beforehand.
set original $::env(TIMING_ORIGINAL)
set sdc [file normalize $::env(TIMING_SDC)]
if {$original} {
  set ::clock_tree_built 1
  cd $::env(TIMING_ROOT)
}
puts "SDC BEGIN"
read_sdc $sdc
puts "SDC END"

# Reference registers of the port budgets
# The mean-arrival helper times each budget from one register clock pin.
# The timer takes that pin's late arrival for maximum and its early arrival
# for minimum delays, with no reconvergence credit, so two numbers a clock
# replace it exactly.
if {$original} {
  write_sdc -no_timestamp -digits 6 $out/constraints.sdc
  set file [open $out/constraints.sdc]
  set references [dict create]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> direction clock pin]} {
      dict lappend references $clock $pin
    }
  }
  close $file
  if {[dict size $references] == 0} {
    error "no port delay has a reference pin"
  }

  set arrivals [open $out/arrivals.tsv w]
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
      error "$clock has port delays against [llength $pins] reference pins"
    }
    set pin [lindex $pins 0]
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "cannot read the rising arrival of $clock at $pin from: $text"
    }
    puts $arrivals [join [list $clock $pin $early $late] "\t"]
  }
  close $arrivals
}

set ::env(TIMING_SLACKS) $out/ports.tsv
if {$original} {
  set ::env(TIMING_WIRES) $out/wires.tsv
}
source $here/port_slacks.tcl

# Reports of the project's own constraints
if {$original} {
  # Port paths by interface
  set interfaces {
    "candidate lanes" {cand0_* cand1_*}
    "CU stream" {cu_*}
    "register port" {reg_*}
    "scan" {scan_in* scan_out*}
    "resets" {rst_n cfg_rst_n}
  }
  set report [open $out/ports.rpt w]
  foreach {interface patterns} $interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet $patterns -filter "direction == $direction"]
      if {[llength $ports] == 0} {
        continue
      }
      foreach side {max min} {
        puts $report "Interface: $interface, ${direction}s, $side paths\n"
        sta::redirect_string_begin
        if {$direction eq "input"} {
          report_checks -from $ports -path_delay $side -format full_clock_expanded -digits 2
        } else {
          report_checks -to $ports -path_delay $side -format full_clock_expanded -digits 2
        }
        puts $report [sta::redirect_string_end]
      }
    }
  }
  close $report

  # Clock skew and insertion delay
  set report [open $out/clocks.rpt w]
  sta::redirect_string_begin
  report_clock_latency -digits 2
  report_clock_skew -setup -digits 2
  report_clock_skew -hold -digits 2
  puts $report [sta::redirect_string_end]
  close $report
}

puts "PORT TIMING DONE"
