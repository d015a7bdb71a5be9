# Wire values for estimates: the platform's, with clock nets priced on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure of 51 ohm/um is a mix that suits no layer the
# tree is routed on. The tree runs on M4 to M7, and M5 (19 ohm/um) is the
# layer that its trunks mostly take.
set_wire_rc -clock -layer M5
