# Abstract LEF of the routed block (ABSTRACT_DB to ABSTRACT_LEF)
#
# Every routing layer is used over the whole die, so each is blocked whole
# apart from the pins. The supply pins are the M9 straps.

read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
