# ----------------------------------------------------------------------
# grt_hold.tcl  laypnr: hold repair after global routing without padding
# ----------------------------------------------------------------------
# Sourced by flow/grt_pre.tcl at the start of global routing. laypnr's
# repair_timing pads ends that meet the hold margin narrowly as well as
# those that miss it; -hold_missed_only keeps it to the ends that miss.
# On run 28's clock tree, padding took 1,786 hold buffers at global route
# for the 134 ends that missed HOLD_SLACK_MARGIN at FF, and 138 without
# it. ORFS's repair_timing_helper passes its own arguments first, so the
# option is appended to every call of it in this stage.
if {![llength [info procs ::hws_flow_repair_timing_helper]]} {
    rename ::repair_timing_helper ::hws_flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::hws_flow_repair_timing_helper {*}$args -hold_missed_only
    }
}
puts "grt_hold: hold repair takes on only the ends that miss the margin"
