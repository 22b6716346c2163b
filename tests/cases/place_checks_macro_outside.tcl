# ----------------------------------------------------------------------
# place_checks_macro_outside.tcl  Queue context across the die edge
# ----------------------------------------------------------------------
# expect: FLW-0913
set block [ord::get_db_block]
set inst  [$block findInst u_qctx.u_ram]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin $x [expr {[[$block getCoreArea] yMax] - [[$inst getBBox] dy] / 2}]
$inst setPlacementStatus FIRM
