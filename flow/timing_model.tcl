# Liberty model of the routed block at one corner
#
# MODEL_LIBS lists that corner's libraries and nothing else, because a second
# corner in the session gives every model the slow clock-to-output. MODEL_SDC
# is the handed functional constraints of that corner without the driving
# cells, which would otherwise add the clock port's driver to every arc.
# The writer keeps the derates in the setup and hold arcs but leaves the
# delay arcs nominal, so the top level must derate the model's cell delays.

foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)

report_checks -path_delay min_max -group_path_count 1 -format end
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name pse_top $::env(MODEL_OUT)
