# ----------------------------------------------------------------------
# check_utilization.tcl  Core utilization after global placement
# ----------------------------------------------------------------------
# Run in the layout tool from the project root with HWS_ODB set to the
# database after scan insertion and global placement (3_3_place_gp.odb).
# Standard cells, taps and macros count; fillers do not.
#
# The floorplan sizes the core for 54% of the netlist after the scan swap.
# Global placement then adds the lockup latches and its timing buffers,
# about a point, so the target holds to 2 points either way.

set target    54.0
set tolerance 2.0

if {![file readable $::env(HWS_ODB)]} {
    puts "FAIL utilization  no $::env(HWS_ODB)"
    exit 1
}
read_db $::env(HWS_ODB)
set block [ord::get_db_block]
if {[info exists ::env(HWS_CASE)]} {
    source $::env(HWS_CASE)
}

proc square_um {dx dy} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double($dx) / $dbu * double($dy) / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [square_um [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [square_um [$core dx] [$core dy]]
if {$core_area <= 0} {
    puts "FAIL utilization  no core area in $::env(HWS_ODB)"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {abs($utilization - $target) <= $tolerance}]
puts [format "%s utilization  %.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f; %s" \
          [expr {$ok ? "PASS" : "FAIL"}] $utilization $cells $cell_area $macro_area $core_area \
          $target $tolerance [file tail $::env(HWS_ODB)]]
exit [expr {!$ok}]
