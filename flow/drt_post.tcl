# ----------------------------------------------------------------------
# drt_post.tcl  Stop on router violations left after detailed routing
# ----------------------------------------------------------------------

# The router rewrites its report at the end of every run; one older than
# this stage's input is left from an earlier run and counts as missing.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set input  $::env(RESULTS_DIR)/5_1_grt.odb
if {![file exists $report] || [file mtime $report] < [file mtime $input]} {
    utl::error FLW 922 "drt_post: no router report from this run in $report"
}
set file  [open $report]
set count [regexp -all {violation type:} [read $file]]
close $file
if {$count} {
    utl::error FLW 921 "drt_post: detailed routing left $count violations, listed in $report"
}
puts "drt_post: no router violations left"

# ======================================================================
# Hold on extracted wires
# ======================================================================
# The tree and global routing repaired hold on estimated wires. Extracted,
# the routed design reads some paths a few ps worse, most of all those
# from clk_ring into clk_core, which only shift and capture time. Hold is
# repaired again on the extraction, to HWS_ROUTED_HOLD_MARGIN (ps), with
# the changed nets routed again; the script stops the stage on a router
# marker or a hold miss left.
source $::env(PROJECT_ROOT)/$::env(HWS_ROUTED_HOLD_TCL)
