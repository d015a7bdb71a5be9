# Synthesis of pse_top with gatesyn, for the layout flow
#
# gatesyn tools/synth.tcl FILE_LIST SDC NETLIST FLOW_SDC REPORT_DIR

lassign $argv file_list sdc_file netlist_file flow_sdc_file report_dir
file mkdir $report_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow corner, LVT first so that it sets the units and is the default flavor
foreach flavor {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram_256x64.lib]

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x34.lef \
  $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Cells kept out
# The platform's own list, plus the flops that have no scan twin
# (DFFHQx4 and DFFLQx4 have Q where every scan flop has only QN, and
# DFFASRHQNx1 has asynchronous pins) and the latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# SLVT only where LVT can't make the clock. A leakage price of 0.6 keeps the
# SLVT share well under the 25% cap on this design.
set_layout_estimate -figures {leak_price 0.6}

# Registers as written, each holding its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -per_port
set_thread_count 8
set file [open $file_list]
set sources [split [string trim [read $file]] "\n"]
close $file
read_rtl -top pse_top -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc_file

# An instantiated clock gate with a constant enable would be removed, and
# the reset bypass cells would be merged into the logic behind them.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical {*u_bypass *u_test_inverter}]

synthesize -effort medium -stages $report_dir/stages
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt

# SLVT share
set total 0
set fast 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $total}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $total $share]
if {$share > 25.0} {
  error [format "SLVT share %.1f%% is over the 25%% cap" $share]
}

write_netlist $netlist_file
file copy -force $sdc_file $flow_sdc_file
