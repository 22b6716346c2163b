# ----------------------------------------------------------------------
# check_floorplan_doorbell_far.tcl  Doorbell slice 25 um below its pins
# ----------------------------------------------------------------------
# Sourced by the floorplan check after it reads the database:
#   HWS_CASE=tests/cases/check_floorplan_doorbell_far.tcl make check-floorplan
# The doorbell fence and every cell of the slice move 25 um south, into
# the strip above the scheduler fence, where a fence holding the queue
# write indices as well would reach. The doorbell_reach check must fail.
set block  [ord::get_db_block]
set shift  [expr {25 * [$block getDefUnits]}]
set region [$block findRegion doorbell]
set box    [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block doorbell]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]
foreach inst [$block getInsts] {
    if {[regexp {^u_doorbell\.(?!queue_index)} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y - $shift}]
    }
}
