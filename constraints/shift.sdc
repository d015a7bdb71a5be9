# Scan shift mode for sign-off: both clocks at 10 ns, scan enabled
set sdc_mode shift
set clk_period 10000
set cfg_clk_period 10000
source [file join [file dirname [info script]] pse.sdc]
