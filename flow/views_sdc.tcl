# ----------------------------------------------------------------------
# views_sdc.tcl  One mode's constraints, flattened on the final layout
# ----------------------------------------------------------------------
# The slow corner serves, as it does for the flow.

source flow/liberty.tcl
hws_read_mode SS
write_sdc $::env(HWS_SDC)
