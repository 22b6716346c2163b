# ----------------------------------------------------------------------
# regions.tcl  Ring node kept in the west region
# ----------------------------------------------------------------------
# The ring node and its reset synchronizer stay in the west middle of the
# core, next to the ring and clock pins, so that clk_ring gets a small
# tree near the west edge. Left free, the placer pulls the ring node's
# frame registers east toward the configuration registers. Other cells
# may share the region.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set x0 [$core xMin]
set x1 [expr {[$core xMin] + round(0.12 * [$core dx])}]
set y0 [expr {[$core yMin] + round(0.30 * [$core dy])}]
set y1 [expr {[$core yMin] + round(0.70 * [$core dy])}]

set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region ring_node]

set members 0
foreach inst [$block getInsts] {
    if {[string match "u_cfg_ring.*" [$inst getName]] || [string match "u_rst_ring_sync.*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "regions: ring node, %d cells in %.1f-%.1f x %.1f-%.1f um" $members \
          [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
