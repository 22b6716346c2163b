# ----------------------------------------------------------------------
# place_checks_macro_rotated.tcl  Queue context turned by 90 degrees
# ----------------------------------------------------------------------
# expect: FLW-0913
set inst [[ord::get_db_block] findInst u_qctx.u_ram]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
