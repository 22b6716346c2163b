# ----------------------------------------------------------------------
# regions.tcl  Fences released, room kept beside the port registers
# ----------------------------------------------------------------------
# The fences of the floorplan have placed their units by the end of
# global placement. Clock and repair buffers join no group, and
# detailed placement, here and after the clock tree, would move every
# such buffer that stands in a fence out of it, so the groups are
# removed here. The regions stay as the record of the floorplan.
# The doorbell slice keeps its group until the clock tree, with its fence
# made inclusive, because this legalization otherwise moved some of its
# registers a row out toward their pins.

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    if {[$group getName] eq "doorbell"} {
        [$group getRegion] setRegionType INCLUSIVE
        continue
    }
    incr released [llength [$group getInsts]]
    odb::dbGroup_destroy $group
}
puts "regions: [llength [$block getRegions]] fences, $released cells released"

# ======================================================================
# Room for clock buffers beside the port registers
# ======================================================================
# Where the rows beside the port buffers were full, the tree builder fed
# port registers from farther off and they arrived early. Legalization
# here keeps HWS_PORT_REGISTER_PAD sites free on both sides of every
# register on a port path. The clock tree stage sets no such padding,
# so its buffers can take those sites.
set port_patterns {db_* m_axi_* disp_* cmpl_* bist_done bist_fail ring_*}
set inputs  [get_ports -quiet -filter "direction == input"  $port_patterns]
set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
    }
}
set pad $::env(HWS_PORT_REGISTER_PAD)
if {[dict size $port_registers]} {
    set_placement_padding -instances [get_cells [dict keys $port_registers]] -left $pad -right $pad
}
puts "regions: [dict size $port_registers] port registers keep $pad free sites on each side"
