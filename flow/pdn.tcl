# Power grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh, macro straps

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The block's supply pins are the M9 straps, so that IR drop counts from
# every one of them. The M8 and M9 mesh is sized for the macro row, which
# draws about 2 W/mm2. M7 only joins M6 to M8, at a coarse pitch that leaves
# nearly all of it to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 spacing rule: space their cuts apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays break the V8 rules: space their cuts apart.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM grid
# Each RAM has its supplies as M4 bars along its width. M5 straps cross them
# and meet the core grid's M6 straps above.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
