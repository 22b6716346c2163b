# ----------------------------------------------------------------------
# views_timing.tcl  Timing reports of one mode at one corner
# ----------------------------------------------------------------------
# One corner a session, as for the timing models.

source flow/liberty.tcl
hws_read_mode [string toupper $::env(HWS_CORNER)]
set_propagated_clock [all_clocks]

set report $::env(HWS_REPORT)
file delete $report
set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

# The occupancy array's one-cycle pick and the disp_* ports lie under the
# array's straps.
set pick_registers [get_cells -quiet {u_occ.winner_* u_occ.upper* u_occ.request_* u_occ.last_*}]

proc worst_to {endpoints delay} {
    set paths [find_timing_paths -to $endpoints -path_delay $delay]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# ======================================================================
# Summary
# ======================================================================
set out [open $report w]
puts $out "Mode files: $::env(HWS_MODE_SDC)"
puts $out "Corner:     $::env(HWS_CORNER)"
puts $out "Database:   $::env(HWS_ODB)"
puts $out "Setup WNS:  [format %.1f [sta::worst_slack -max]] ps"
puts $out "Hold WNS:   [format %.1f [sta::worst_slack -min]] ps"
puts $out "Pick loop:  setup [worst_to $pick_registers max] ps, hold [worst_to $pick_registers min] ps"
puts $out "disp_*:     setup [worst_to [get_ports disp_*] max] ps, hold [worst_to [get_ports disp_*] min] ps"
close $out

# ======================================================================
# Register paths
# ======================================================================
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report

# ======================================================================
# Port budgets
# ======================================================================
report_checks -path_delay max -from $data_inputs -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -digits 1 >> $report
report_checks -path_delay min -from $data_inputs -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -digits 1 >> $report
report_checks -path_delay max -to $data_outputs -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -digits 1 >> $report
report_checks -path_delay min -to $data_outputs -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -digits 1 >> $report

# ======================================================================
# Pick loop and dispatch outputs
# ======================================================================
report_checks -path_delay max -to $pick_registers -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -to $pick_registers -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -to [get_ports disp_*] -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -to [get_ports disp_*] -group_path_count 5 -digits 1 >> $report

# ======================================================================
# Clock skew
# ======================================================================
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_min_period >> $report
