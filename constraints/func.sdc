# Functional mode for sign-off: clk at 1 ns, cfg_clk at 4 ns, scan off
set sdc_mode func
source [file join [file dirname [info script]] pse.sdc]
