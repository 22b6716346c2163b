# ----------------------------------------------------------------------
# pdn_free.tcl  Free the reserved strap sites after pdngen
# ----------------------------------------------------------------------
# The blockages on M5 and M7 exist only to keep pdngen off the pin
# channels and the reserved strap sites; signal routing may use those
# tracks, the reserved ones until a reinforcement ECO.

set freed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M5 M7}} {
        odb::dbObstruction_destroy $obstruction
        incr freed
    }
}
puts "pdn_free: $freed strap blockages removed"
