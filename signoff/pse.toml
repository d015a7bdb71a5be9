# Okahandja-PSE sign-off configuration of the block, at 1.0 GHz and, with
# -D grade=-1100, at 1.1 GHz
include = "signoff/pse.limits.toml"
name = "pse$grade"
design = "design.json"

# the flow's build folder; a trial layout is judged with -D flow=FOLDER
# The same layout is signed off at two speed grades: 1.0 GHz as it stands,
# and 1.1 GHz with -D grade=-1100, which names the run pse-1100 and times
# mode func with constraints/func-1100.sdc. The power run takes the bench's
# clock period from bench_period (0.909 with the faster grade).
[vars]
flow = "build/flow"
grade = ""
bench_period = "1.0"

[files]
synth = "$flow/results/asap7/pse/base/1_2_yosys.v"
def = "$flow/results/asap7/pse/base/6_final.def"
gds = "$flow/results/asap7/pse/base/6_final.gds"

# modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports: drive and load at the neighbours' edge
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# ready signals, which the specification's port list leaves without a
# budget; the interface gives them the lanes' and the stream's own
[[timing.port]]
name = "cand*_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cu_ready"
modes = ["func"]
input_ns = [0.0, 0.40]

# scan ports get 40% of their clock's period on each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# macros of the kit, with our models that replace a whole word on write
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the activity for power comes from the sustained workload
[power]
workload = "test=workload,seed=1 +period_ns=$bench_period"

# register writes take at most the low 18 data bits, as the register map says
[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 18 bits, so the upper write data bits are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge", "u_reg_front.request"]
reason = "the four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin is synchronized in its own domain before the logic sees it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_write", "u_reg_front.held_address", "u_reg_front.held_write_data"]
reason = "held from before the request rises until the acknowledge is seen; the core samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_read_data"]
reason = "held from before the acknowledge rises until the next request; the front end copies it only on the synchronized acknowledge"

# planted RTL errors that the bench must catch
[[fault]]
patch = "tests/faults/commit_boundary.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/errors_priority.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_ack_without_access.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sum_top_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/exclusion_low_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/realign_drop_rule.patch"
fails = "bench"
