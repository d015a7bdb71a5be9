rtl/pse_pkg.sv
rtl/pse_node_pkg.sv
-y rtl
+libext+.sv
tb/models/fakeram7_256x34.v
tb/models/fakeram_256x64.v
tb/models/icg.v
tb/models/cells.v
tb/pse_model_pkg.sv
tb/pse_stim_pkg.sv
tb/pse_tb.sv
