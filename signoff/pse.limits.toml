# Okahandja-PSE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned 50,000 cells; the bar is set at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR analysis
[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram_256x64 = 2.5

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# candidate lanes on clk
[[timing.port]]
name = "cand*"
modes = ["func"]
input_ns = [0.0, 0.45]

# CU stream on clk
[[timing.port]]
name = "cu_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained workload: one CTU pass of 4,000 records
[[goal]]
figure = "bench_cycles_per_pass"
max = 2000

# outline fixed at RTL freeze: 1.6:1 at 44% of the frozen netlist and its
# macros, 211.194 x 132.030 um
[[goal]]
figure = "die_area_um2"
max = 27884
