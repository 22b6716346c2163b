# ----------------------------------------------------------------------
# check_floorplan_outside_slot.tcl  Die taller than the chip's slot
# ----------------------------------------------------------------------
# Sourced by the floorplan check after it reads the database:
#   HWS_CASE=tests/cases/check_floorplan_outside_slot.tcl make check-floorplan
# The die grows 4 um north, which keeps its area within the slot's but
# not its height. The slot check must fail.
set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 4000}]]
