# ----------------------------------------------------------------------
# write_def.tcl  Placed database to DEF for sign-off and pictures
# ----------------------------------------------------------------------
read_db $::env(HWS_ODB)
write_def $::env(HWS_DEF)
