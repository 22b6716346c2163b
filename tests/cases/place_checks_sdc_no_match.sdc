# ----------------------------------------------------------------------
# place_checks_sdc_no_match.sdc  Exception on a port that does not exist
# ----------------------------------------------------------------------
# expect: FLW-0911
source constraints/jinju_hws_flow.sdc

# Left over from a debug port that the RTL no longer has
set_false_path -from [get_ports dbg_trace_en]
