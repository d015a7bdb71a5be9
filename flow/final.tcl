# M8 and M9 carry the power mesh, but the platform gives them no resistance,
# and the grid analysis stops without it. These are the extraction rules'
# figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
