#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# check_slvt_share.tcl  Share of SLVT instances in a netlist
# ----------------------------------------------------------------------
# usage: tclsh check_slvt_share.tcl NETLIST.v
# Every statement of the netlist must be a declaration, an assignment or
# an instance; anything else fails the check. Tap, filler and decap cells
# are not counted, should the netlist hold them.

set limit_pct 25.0

if {[llength $argv] != 1 || ![file readable [lindex $argv 0]]} {
    puts "FAIL slvt_share  no netlist [lindex $argv 0]"
    exit 1
}
set netlist [lindex $argv 0]
set file [open $netlist]
set text [read $file]
close $file

# Comments out, then one statement between semicolons
regsub -all {//[^\n]*} $text "" text
regsub -all {/\*.*?\*/} $text "" text

set total 0
set slvt  0
set masters {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement "" statement
    if {$statement eq ""} {
        continue
    }
    if {[regexp {^(module|input|output|inout|wire|reg|assign|supply0|supply1)\M} $statement]} {
        continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master name]} {
        puts "FAIL slvt_share  statement not understood in $netlist: [string range $statement 0 80]"
        exit 1
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr total
    dict incr masters $master
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {$total == 0} {
    puts "FAIL slvt_share  no instance in $netlist"
    exit 1
}

set share [expr {100.0 * $slvt / $total}]
set ok [expr {$share <= $limit_pct}]
puts [format "%s slvt_share  %.2f%% SLVT (%d of %d instances, %d masters), limit %.0f%%; %s" \
          [expr {$ok ? "PASS" : "FAIL"}] $share $slvt $total [dict size $masters] $limit_pct $netlist]
exit [expr {!$ok}]
