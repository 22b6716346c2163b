# ----------------------------------------------------------------------
# routed_hold.tcl  laypnr: hold repair on the extracted routed design
# ----------------------------------------------------------------------
# Sourced by flow/drt_post.tcl once detailed routing is clean. laypnr's
# repair_routed_timing extracts the routed design with the kit's rules,
# repairs on that extraction, routes the changed nets again and undoes a
# round that leaves things worse. It aims every end at
# HWS_ROUTED_HOLD_MARGIN (ps) and, with -hold_missed_only, pads no end that
# meets it; -skip_layers keeps it from rerouting late nets on other
# layers, since setup is met. finish_route then counts the router markers
# left, and the stage fails on any marker or hold miss.
define_process_corner -ext_model_index 0 X
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc hold_cells {} {
    return [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
}
set before [hold_cells]
repair_routed_timing -setup_margin 0 -hold_margin $::env(HWS_ROUTED_HOLD_MARGIN) -skip_layers \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
set added [expr {[hold_cells] - $before}]

set left [finish_route]
if {$left} {
    utl::error FLW 923 "routed_hold: $left router markers left after the hold repair on extracted wires"
}
set hold  [worst_slack -min]
set setup [worst_slack -max]
puts [format "routed_hold: worst hold %.2f ps, worst setup %.2f ps on extracted wires, %d hold cells added" \
          $hold $setup $added]
if {$hold < 0} {
    utl::error FLW 924 "routed_hold: hold misses by [format %.2f [expr {-$hold}]] ps on extracted wires"
}
