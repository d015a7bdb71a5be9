# Functional mode for sign-off at 1.0 GHz: clk at 1 ns, cfg_clk at 4 ns, scan off
set sdc_mode func
set clk_period 1000
source [file join [file dirname [info script]] pse.sdc]
