# ----------------------------------------------------------------------
# views_sdc.tcl  One mode's constraints, flattened on the final layout
# ----------------------------------------------------------------------
# The mode's files pick each budget's reference register from the clock
# arrivals as they are read, so the parasitics come first. The slow
# corner serves, as it does for the flow.

source flow/liberty.tcl
hws_read_liberty SS
read_db $::env(HWS_ODB)
read_spef $::env(HWS_SPEF)

set ::clock_tree_built 1
if {![llength $::env(HWS_MODE_SDC)]} {
    error "no constraint files for the mode"
}
foreach sdc $::env(HWS_MODE_SDC) {
    read_sdc $sdc
}
write_sdc $::env(HWS_SDC)
