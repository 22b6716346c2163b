# ----------------------------------------------------------------------
# place_checks_macro_off_grid.tcl  Event bank half a grid step east
# ----------------------------------------------------------------------
# expect: FLW-0913
set inst [[ord::get_db_block] findInst u_event_even.u_ram]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + 2}] $y
$inst setPlacementStatus FIRM
