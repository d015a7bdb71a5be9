# Okahandja-PSE constraints, in ps and fF

# func.sdc and shift.sdc set the mode and periods, then source this file.
# The flow reads it as it stands, with scan_en and test_mode free, so that
# the shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
# The layout is built for the faster grade, 1.1 GHz (909 ps). func.sdc
# times the same layout at 1.0 GHz and func-1100.sdc at 1.1 GHz.
if {![info exists clk_period]} {
  set clk_period 909
}
if {![info exists cfg_clk_period]} {
  set cfg_clk_period 4000
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Once the tree exists every clock is timed through it.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM models are typical only, so they carry 10% instead of 5%.
set ram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_check $ram_cells

# Test controls by mode
if {$sdc_mode eq "func"} {
  # Functional mode: scan muxes pass D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: each reset comes through its synchronizer.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop loads SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the resets follow their pins and bypass the synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Each input is taken as driven by a small buffer (drive 2) at the
# neighbour's edge. Each output sees one cell input and about 25 um of
# channel wire at the top level, which comes to 5 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# Candidate lanes
set candidate_inputs [get_ports {cand0_valid cand0_last cand0_data[*] cand1_valid cand1_last cand1_data[*]}]
set_input_delay {*}$core_clock -max 450 $candidate_inputs
set_input_delay {*}$core_clock -min 0 $candidate_inputs
set_output_delay {*}$core_clock -max 450 [get_ports {cand0_ready cand1_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {cand0_ready cand1_ready}]

# CU stream
set_input_delay {*}$core_clock -max 400 [get_ports cu_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cu_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {cu_valid cu_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cu_valid cu_data[*]}]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 2000 $register_inputs
set_input_delay {*}$cfg_clock -min 0 $register_inputs
set_output_delay {*}$cfg_clock -max 2000 $register_outputs
set_output_delay {*}$cfg_clock -min 0 $register_outputs

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on cfg_clk. The tester gets 40% of
# the period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$cfg_clock -max [expr {0.4 * $cfg_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max [expr {0.4 * $cfg_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and cfg_clk
# The two clocks are asynchronous. Every crossing is bounded by one core
# period without clock latency, and has no hold check because the capturing
# side never relies on the launching edge. Only the D pin of a synchronizer's
# first stage is named, so that the shift path into its SI pin keeps its
# hold check.
set first_stage_inputs [get_pins -hierarchical *stage1*/D]

# The resets are asynchronous at their pins and enter only their own
# synchronizer. The bound keeps the release within one cycle of spread.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to $first_stage_inputs
# No hold check on an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $first_stage_inputs

# The request level enters the core synchronizer, and the acknowledge level
# the configuration synchronizer. Any delay is safe for a two-stage
# synchronizer, and the bound keeps the handshake latency to its count.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $first_stage_inputs
# No hold check into a synchronizer.
set_false_path -hold -from [get_clocks cfg_clk] -to $first_stage_inputs
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $first_stage_inputs
# No hold check into a synchronizer.
set_false_path -hold -from [get_clocks clk] -to $first_stage_inputs

# The held write, address and write data are loaded at the cfg_clk edge that
# raises the request. The core reads them no earlier than two clk edges after
# its first synchronizer stage sees the request, so a bound of one core
# period leaves a full cycle to spare.
set held_fields [get_cells -hierarchical {*held_write* *held_address*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_fields -to [get_clocks clk]
# The fields are stable for as long as the core can sample them.
set_false_path -hold -from $held_fields -to [get_clocks clk]

# The held read data is loaded at the clk edge that raises the acknowledge.
# The front end copies it no earlier than two cfg_clk edges later, so one
# core period is far inside the window.
set held_read_data [get_cells -hierarchical *held_read_data*]
set_max_delay $clk_period -ignore_clock_latency -from $held_read_data -to [get_clocks cfg_clk]
# The read data is stable for as long as the front end can sample it.
set_false_path -hold -from $held_read_data -to [get_clocks cfg_clk]
