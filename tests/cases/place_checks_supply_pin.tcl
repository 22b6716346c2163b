# ----------------------------------------------------------------------
# place_checks_supply_pin.tcl  Buffer added without a global connect
# ----------------------------------------------------------------------
# expect: FLW-0914
set block  [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare_buffer]
set core   [$block getCoreArea]
$buffer setOrigin [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
