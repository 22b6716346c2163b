# ----------------------------------------------------------------------
# views_lef.tcl  Abstract LEF of the routed block
# ----------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole outline, so
# the top routes no wire across it. The M9 supply straps stay pins, and
# the M8 straps go into the M8 blockage.

read_db $::env(HWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HWS_LEF)
