# ----------------------------------------------------------------------
# bump_sources.tcl  Bump pattern and sign-off feed points
# ----------------------------------------------------------------------
# Run with HWS_ODB set, it prints [power] sources for the sign-off
# configuration: one point on every M9 strap of the bump's net under its
# 20 um pad. Sourced with bump_procs_only set, it only defines the
# pattern for the drop analysis.

# ======================================================================
# Pattern
# ======================================================================
# 20 um pads on a 50 um grid, VDD and VSS alternating. Every pad lies
# wholly on the die, so the pattern fits as many rows and columns as the
# die holds and can still shift by what is left over.
set bump_pitch 50.0
set bump_pad   20.0

# Bumps of a pattern whose first pad is centred at x0 y0 and carries
# net first: {net x y} each
proc bump_pattern {die_w die_h x0 y0 first} {
    global bump_pitch bump_pad
    set other [expr {$first eq "VDD" ? "VSS" : "VDD"}]
    set bumps {}
    for {set column 0} {$x0 + $bump_pitch * $column <= $die_w - $bump_pad / 2 + 1e-6} {incr column} {
        for {set row 0} {$y0 + $bump_pitch * $row <= $die_h - $bump_pad / 2 + 1e-6} {incr row} {
            lappend bumps [list [expr {($column + $row) % 2 ? $other : $first}] \
                               [expr {$x0 + $bump_pitch * $column}] [expr {$y0 + $bump_pitch * $row}]]
        }
    }
    return $bumps
}

# Points of the core farthest from a rail's bumps, within 1 um of the
# farthest: {distance {x y} ...}
proc farthest_points {bumps net points} {
    set distances {}
    set worst 0.0
    foreach point $points {
        lassign $point x y
        set nearest 1e9
        foreach bump $bumps {
            lassign $bump bump_net bump_x bump_y
            if {$bump_net eq $net} {
                set nearest [expr {min($nearest, hypot($x - $bump_x, $y - $bump_y))}]
            }
        }
        lappend distances $nearest
        set worst [expr {max($worst, $nearest)}]
    }
    set far {}
    foreach point $points distance $distances {
        if {$distance >= $worst - 1.0} {
            lappend far $point
        }
    }
    list $worst $far
}

# Distance from a point to the nearest SRAM or clock root
proc clearance {x y srams roots} {
    set nearest 1e9
    foreach box $srams {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    foreach root $roots {
        lassign $root root_x root_y
        set nearest [expr {min($nearest, hypot($x - $root_x, $y - $root_y))}]
    }
    return $nearest
}

# Origin of the pattern over the placed block: {x0 y0 first}. Every
# origin within one pitch of the lower left corner is tried, each with
# the rows and columns that fit. The farthest points of both rails must
# keep bump_clearance from every SRAM and from the clock ports, where the
# roots of both trees stand; of the origins that do, the one with the
# nearest farthest point wins, and else the one with the most clearance.
set bump_clearance 20.0

proc bump_origin {} {
    global bump_pitch bump_pad bump_clearance
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set die_w [expr {double([$die dx]) / $dbu}]
    set die_h [expr {double([$die dy]) / $dbu}]

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend srams [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    set roots {}
    foreach name {clk_core clk_ring} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend roots [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set points {}
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {4 * $dbu}]} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y [expr {4 * $dbu}]} {
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        lappend points [list [expr {double($x) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
    }
    foreach y [list [$core yMin] [$core yMax]] {
        lappend points [list [expr {double([$core xMax]) / $dbu}] [expr {double($y) / $dbu}]]
    }

    set low [expr {$bump_pad / 2}]
    set best {}
    for {set x0 $low} {$x0 < $low + $bump_pitch} {set x0 [expr {$x0 + 2.0}]} {
        for {set y0 $low} {$y0 < $low + $bump_pitch} {set y0 [expr {$y0 + 2.0}]} {
            foreach first {VDD VSS} {
                set bumps [bump_pattern $die_w $die_h $x0 $y0 $first]
                set worst 0.0
                set margin 1e9
                foreach net {VDD VSS} {
                    lassign [farthest_points $bumps $net $points] distance far
                    set worst [expr {max($worst, $distance)}]
                    foreach point $far {
                        set margin [expr {min($margin, [clearance {*}$point $srams $roots])}]
                    }
                }
                set score [expr {$margin >= $bump_clearance ? -$worst : $margin - 1e6}]
                if {![llength $best] || $score > [lindex $best 0] + 1e-9} {
                    set best [list $score $x0 $y0 $first $worst $margin [llength $bumps]]
                }
            }
        }
    }
    lassign $best - x0 y0 first worst margin count
    puts [format "bump_sources: %d bumps, the first (%s) at %.1f %.1f um; farthest point %.1f um from its rail and %.1f um from any SRAM or clock root" \
              $count $first $x0 $y0 $worst $margin]
    list $x0 $y0 $first
}

# Bumps of the placed block
proc block_bumps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    bump_pattern [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] {*}[bump_origin]
}

if {[info exists bump_procs_only]} {
    return
}

# ======================================================================
# Feed points
# ======================================================================
read_db $::env(HWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set bumps [block_bumps]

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
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        foreach strap $straps {
            lassign $strap center low high
            if {abs($center - $x) <= $bump_pad / 2} {
                set point_y [expr {min(max($y, $low + 0.5), $high - 0.5)}]
                lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
            }
        }
    }
    puts "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
