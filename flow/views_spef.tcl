# ----------------------------------------------------------------------
# views_spef.tcl  Parasitics of the routed block
# ----------------------------------------------------------------------

read_db $::env(HWS_ODB)
define_process_corner -ext_model_index $::env(HWS_RC_MODEL) X
extract_parasitics -ext_model_file $::env(HWS_RC_RULES)
write_spef $::env(HWS_SPEF)
