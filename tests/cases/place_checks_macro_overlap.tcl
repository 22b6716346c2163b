# ----------------------------------------------------------------------
# place_checks_macro_overlap.tcl  Kernel descriptor pair on one spot
# ----------------------------------------------------------------------
# expect: FLW-0913
set block [ord::get_db_block]
set low  [$block findInst u_kdesc_lo.u_ram]
set high [$block findInst u_kdesc_hi.u_ram]
$high setPlacementStatus PLACED
$high setOrigin {*}[$low getOrigin]
$high setPlacementStatus FIRM
