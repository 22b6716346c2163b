# ----------------------------------------------------------------------
# check_floorplan_retire_in_channel.tcl  Retire record in its pair's channel
# ----------------------------------------------------------------------
# Sourced by the floorplan check after it reads the database:
#   HWS_CASE=tests/cases/check_floorplan_retire_in_channel.tcl make check-floorplan
# The record memory moves 6 um east, into the pin channel of the
# counter, as a fixed fraction of a smaller core once put it. The
# pin_channels check must fail.
set inst [[ord::get_db_block] findInst u_retire_rec.u_ram]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + 6000}] $y
$inst setPlacementStatus FIRM
