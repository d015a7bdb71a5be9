# Okahandja-PSE sign-off configuration, following the implementation
include = "signoff/pse.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pse/base/1_2_yosys.v"
def = "build/flow/results/asap7/pse/base/6_final.def"
gds = "build/flow/results/asap7/pse/base/6_final.gds"

# modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
workload = "test=workload"
