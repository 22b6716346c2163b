# ----------------------------------------------------------------------
# place_checks_supply_grid.tcl  Floating VDD patch on M9
# ----------------------------------------------------------------------
# expect: FLW-0915
# The patch lies in the 1 um gap east of a VDD strap, so it touches no
# other shape.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        set strap $sbox
        break
    }
}
set x0 [expr {[$strap xMax] + round(0.3 * $dbu)}]
set y0 [expr {[$strap yMin] + round(20.0 * $dbu)}]
odb::dbSBox_create $swire [$strap getTechLayer] \
    $x0 $y0 [expr {$x0 + round(0.4 * $dbu)}] [expr {$y0 + round(2.0 * $dbu)}] STRIPE
