# ----------------------------------------------------------------------
# grt_post.tcl  Timing gate between global and detailed routing
# ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/checks.tcl

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "grt_post: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" \
          $setup $hold [total_negative_slack -max]]
if {$setup < $::env(HWS_ROUTE_SETUP_LIMIT)} {
    utl::error FLW 920 "grt_post: setup misses by [format %.1f [expr {-$setup}]] ps, more than detailed routing may take on"
}
hws_check_constrained
hws_check_supplies
