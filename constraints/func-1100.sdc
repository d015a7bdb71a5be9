# Functional mode for sign-off at 1.1 GHz: clk at 909 ps, cfg_clk at 4 ns, scan off
set sdc_mode func
set clk_period 909
source [file join [file dirname [info script]] pse.sdc]
