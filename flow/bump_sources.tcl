# ----------------------------------------------------------------------
# bump_sources.tcl  Sign-off feed points under each bump
# ----------------------------------------------------------------------
# Prints [power] sources for signoff/jinju_hws.toml from a database with
# its grid: one point on every M9 strap of the bump's net under its 20 um
# pad. The bump grid is that of ir_setup.tcl.

read_db $::env(HWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
                                    [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
            }
        }
    }
    set points {}
    for {set column 0} {25.0 + 50.0 * $column < $die_w} {incr column} {
        for {set row 0} {25.0 + 50.0 * $row < $die_h} {incr row} {
            if {(($column + $row) % 2 ? "VSS" : "VDD") ne $net} {
                continue
            }
            set x [expr {25.0 + 50.0 * $column}]
            set y [expr {25.0 + 50.0 * $row}]
            foreach strap $straps {
                lassign $strap center low high
                if {abs($center - $x) <= 10.0} {
                    set point_y [expr {min(max($y, $low + 0.5), $high - 0.5)}]
                    lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
                }
            }
        }
    }
    puts "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
