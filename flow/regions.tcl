# ----------------------------------------------------------------------
# regions.tcl  Fence groups released before detailed placement
# ----------------------------------------------------------------------
# The fences of the floorplan have placed their units by the end of
# global placement. Clock and repair buffers join no group, and
# detailed placement, here and after the clock tree, would move every
# such buffer that stands in a fence out of it, so the groups are
# removed here. The regions stay as the record of the floorplan.

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    incr released [llength [$group getInsts]]
    odb::dbGroup_destroy $group
}
puts "regions: [llength [$block getRegions]] fences, $released cells released"
