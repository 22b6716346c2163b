# ----------------------------------------------------------------------
# views_model.tcl  Liberty timing model of the block at one corner
# ----------------------------------------------------------------------
# One corner a session: with several loaded, a fast model takes the slow
# clock-to-output and hides hold misses at the top.

source flow/liberty.tcl
hws_read_liberty [string toupper $::env(HWS_CORNER)]
read_db $::env(HWS_ODB)
read_spef $::env(HWS_SPEF)

read_sdc constraints/jinju_hws_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name jinju_hws_$::env(HWS_CORNER) $::env(HWS_LIB)
