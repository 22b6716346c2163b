# ----------------------------------------------------------------------
# place_checks.tcl  Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/checks.tcl

hws_read_sdc $::env(HWS_SDC_FILE)
hws_check_constrained
hws_check_macros
hws_check_supplies
