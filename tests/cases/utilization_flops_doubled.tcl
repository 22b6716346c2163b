# ----------------------------------------------------------------------
# utilization_flops_doubled.tcl  A second copy of every scan flop
# ----------------------------------------------------------------------
# Sourced by the utilization check after it reads the database:
#   make own-utilization CHECK_CASE=tests/cases/utilization_flops_doubled.tcl
# The copies stand unconnected beside their originals and add about a
# third to the cell area, so the check must fail.
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        set copy [odb::dbInst_create $block $master "[$inst getName]_copy"]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr added
    }
}
puts "utilization_flops_doubled: $added flops added"
