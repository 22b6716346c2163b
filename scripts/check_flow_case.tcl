# ----------------------------------------------------------------------
# check_flow_case.tcl  Placement checks on a deliberately broken input
# ----------------------------------------------------------------------
# Run in the layout tool from the project root with HWS_ODB and HWS_CASE
# set. A case is an SDC read in place of the flow's, or a Tcl edit of the
# placed database. The checks of flow/place_checks.tcl must then stop.

set ::env(PROJECT_ROOT) [pwd]
set ::env(HWS_SDC_FILE) constraints/jinju_hws_flow.sdc

# ======================================================================
# Slow corner and placed design
# ======================================================================
source flow/liberty.tcl
hws_read_liberty SS
read_db $::env(HWS_ODB)

# ======================================================================
# Case
# ======================================================================
set case $::env(HWS_CASE)
if {[file extension $case] eq ".sdc"} {
    set ::env(HWS_SDC_FILE) $case
} else {
    read_sdc $::env(HWS_SDC_FILE)
    source $case
}
source flow/place_checks.tcl
