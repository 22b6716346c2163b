# ----------------------------------------------------------------------
# clock_cell_place.tcl  Clock cells onto sites fed by M5 strap pairs
# ----------------------------------------------------------------------

# Hooks are sourced inside a procedure, so the state that the procedures
# below share lives in a namespace of its own.
namespace eval ::clock_feed {
    variable feeds   {}
    variable bands   {}
    variable used    {}
    variable regions {}
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set ::clock_feed::reach [expr {round($::env(HWS_CLOCK_FEED_DISTANCE) * $dbu)}]

# ======================================================================
# Feed points
# ======================================================================
# A rail is fed where a via stack rises from its M2 followpin into an M5
# strap of the same net. The points are kept by net type and rail y.
set rail_layer  [$tech findLayer M2]
set strap_layer [$tech findLayer M5]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set straps {}
    set vias   {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getBottomLayer] eq $rail_layer} {
                    lappend vias [$box getViaXY]
                }
            } elseif {[$box getTechLayer] eq $strap_layer} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set starts [lmap strap $straps {lindex $strap 0}]
    set widest 0
    foreach strap $straps {
        set widest [expr {max($widest, [lindex $strap 1] - [lindex $strap 0])}]
    }
    foreach point $vias {
        lassign $point x y
        for {set i [lsearch -bisect -integer $starts $x]} {$i >= 0} {incr i -1} {
            lassign [lindex $straps $i] x0 x1 y0 y1
            if {$x - $x0 > $widest} {
                break
            }
            if {$x <= $x1 && $y >= $y0 && $y <= $y1} {
                dict lappend ::clock_feed::feeds $type,$y $x
                break
            }
        }
    }
}
if {![dict size $::clock_feed::feeds]} {
    utl::error FLW 950 "clock_cell_place: no via stack joins an M2 rail to an M5 strap"
}
dict for {key xs} $::clock_feed::feeds {
    dict set ::clock_feed::feeds $key [lsort -integer -unique $xs]
}

# Centre windows of a row band: within reach of a power and a ground feed
# on the band's own rails. Kept per band once built.
proc ::clock_feed::windows {y0 y1} {
    variable feeds
    variable bands
    variable reach
    if {[dict exists $bands $y0]} {
        return [dict get $bands $y0]
    }
    set points {}
    foreach type {POWER GROUND} {
        set xs {}
        foreach y [list $y0 $y1] {
            if {[dict exists $feeds $type,$y]} {
                lappend xs {*}[dict get $feeds $type,$y]
            }
        }
        dict set points $type [lsort -integer $xs]
    }
    set ground [dict get $points GROUND]
    set spans {}
    foreach power [dict get $points POWER] {
        set i [lsearch -bisect -integer $ground [expr {$power - 2 * $reach}]]
        for {set i [expr {max($i, 0)}]} {$i < [llength $ground]} {incr i} {
            set other [lindex $ground $i]
            if {$other > $power + 2 * $reach} {
                break
            }
            if {abs($other - $power) <= 2 * $reach} {
                lappend spans [list [expr {max($power, $other) - $reach}] [expr {min($power, $other) + $reach}]]
            }
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    dict set bands $y0 $merged
    return $merged
}

proc ::clock_feed::fed {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach window [windows [$box yMin] [$box yMax]] {
        if {$centre >= [lindex $window 0] && $centre <= [lindex $window 1]} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Clock cells
# ======================================================================
# Clock gates, and every cell that drives a clock net and is neither a
# register nor a macro: the tree, the SRAM clock buffers and the clk_ring
# delay chain.
proc ::clock_feed::cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend cells $inst
            continue
        }
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# ======================================================================
# Rows and occupied sites
# ======================================================================
set rows {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
                                       [$site getWidth] [$row getOrient]]
    set row_height [$site getHeight]
}

# Per band, the spans of the clock cells and of the fixed cells (taps,
# end caps), sorted by their left edge. Other cells do not bar a site: a
# clock cell may land on them, and the legalization after the timing
# repair moves them aside. Beside a dense block or a macro's pin channel
# the nearest free site can otherwise lie tens of um away, which would
# move an SRAM's clock off its hold plan.
set clock_names {}
foreach inst [::clock_feed::cells $block] {
    dict set clock_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    if {![$inst isFixed] && ![dict exists $clock_names [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend ::clock_feed::used $y [list [$box xMin] [$box xMax]]
    }
}
dict for {y spans} $::clock_feed::used {
    dict set ::clock_feed::used $y [lsort -integer -index 0 $spans]
}

proc ::clock_feed::free {y x0 x1} {
    variable used
    if {![dict exists $used $y]} {
        return 1
    }
    set spans [dict get $used $y]
    set i [lsearch -bisect -integer -index 0 $spans [expr {$x1 - 1}]]
    return [expr {$i < 0 || [lindex $spans $i 1] <= $x0}]
}

proc ::clock_feed::take {y x0 x1} {
    variable used
    set spans [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
    set i [lsearch -bisect -integer -index 0 $spans $x0]
    dict set used $y [linsert $spans [expr {$i + 1}] [list $x0 $x1]]
}

proc ::clock_feed::drop {y x0 x1} {
    variable used
    set spans [dict get $used $y]
    set i [lsearch -exact $spans [list $x0 $x1]]
    dict set used $y [lreplace $spans $i $i]
}

# Legalization keeps a region's members inside it and every other movable
# cell out of it, although the region is declared inclusive. A region
# whose group has been released binds no cell.
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach boundary [$region getBoundaries] {
        lappend ::clock_feed::regions [list $region [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
}

proc ::clock_feed::region_fits {x0 y0 x1 y1 home} {
    variable regions
    set housed [expr {$home eq "NULL"}]
    foreach entry $regions {
        lassign $entry region bx0 by0 bx1 by1
        if {$region eq $home} {
            if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
                set housed 1
            }
        } elseif {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return $housed
}

# ======================================================================
# Moves
# ======================================================================
# Each unfed cell goes to the nearest site free of clock and fixed cells,
# by x plus y displacement,
# whose centre lies in a window of its band. Every clock cell is then held
# FIRM, so that legalization after the timing repair moves other cells
# around it, and cts_post.tcl releases them afterwards.
set clock_cells [::clock_feed::cells $block]
set die_height  [expr {[[$block getDieArea] yMax] - [[$block getDieArea] yMin]}]
set moves {}
foreach inst $clock_cells {
    if {[::clock_feed::fed $inst] || [$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set x    [$box xMin]
    set y    [$box yMin]
    set wide [expr {[$box xMax] - $x}]
    set tall [expr {[$box yMax] - $y}]
    set group [$inst getGroup]
    set home  [expr {$group ne "NULL" ? [$group getRegion] : "NULL"}]
    for {set band $y} {$band < $y + $tall} {incr band $row_height} {
        ::clock_feed::drop $band $x [expr {$x + $wide}]
    }

    set best {}
    set cost [expr {1 << 40}]
    for {set step 0} {$step * $row_height < min($cost, $die_height)} {incr step} {
        set climb [expr {$step * $row_height}]
        foreach target [lsort -unique [list [expr {$y - $climb}] [expr {$y + $climb}]]] {
            if {![dict exists $rows $target]} {
                continue
            }
            foreach window [::clock_feed::windows $target [expr {$target + $row_height}]] {
                set low  [expr {[lindex $window 0] - $wide / 2}]
                set high [expr {[lindex $window 1] - $wide / 2}]
                if {max($low - $x, $x - $high, 0) + $climb >= $cost} {
                    continue
                }
                foreach row [dict get $rows $target] {
                    lassign $row row_x0 row_x1 origin pitch orient
                    set first [expr {max(int(ceil(double($low - $origin) / $pitch)), \
                                         int(ceil(double($row_x0 - $origin) / $pitch)))}]
                    set last  [expr {min(int(floor(double($high - $origin) / $pitch)), \
                                         int(floor(double($row_x1 - $wide - $origin) / $pitch)))}]
                    if {$first > $last} {
                        continue
                    }
                    set nearest [expr {min(max(round(double($x - $origin) / $pitch), $first), $last)}]
                    foreach direction {1 -1} {
                        for {set k $nearest} {$k >= $first && $k <= $last} {incr k $direction} {
                            set left [expr {$origin + $k * $pitch}]
                            set move [expr {abs($left - $x) + $climb}]
                            if {$move >= $cost} {
                                break
                            }
                            if {![::clock_feed::region_fits $left $target [expr {$left + $wide}] \
                                      [expr {$target + $tall}] $home]} {
                                continue
                            }
                            set free 1
                            for {set band $target} {$band < $target + $tall} {incr band $row_height} {
                                if {![::clock_feed::free $band $left [expr {$left + $wide}]]} {
                                    set free 0
                                }
                            }
                            if {$free} {
                                set best [list $left $target $orient]
                                set cost $move
                                break
                            }
                        }
                    }
                }
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 951 "clock_cell_place: no free site fed by a strap pair for [$inst getName]"
    }

    lassign $best left target orient
    if {$target != $y} {
        $inst setOrient $orient
    }
    $inst setLocation $left $target
    for {set band $target} {$band < $target + $tall} {incr band $row_height} {
        ::clock_feed::take $band $left [expr {$left + $wide}]
    }
    lappend moves [list $cost [$inst getName]]
}

foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

set moves [lsort -real -index 0 -decreasing $moves]
set total 0
foreach move $moves {
    set total [expr {$total + [lindex $move 0]}]
}
foreach move $moves {
    lassign $move cost name
    if {[string match hws_sram_clock_buffer_* $name]} {
        puts [format "clock_cell_place: %-24s moved %.2f um" $name [expr {double($cost) / $dbu}]]
    }
}
puts [format "clock_cell_place: %d of %d clock cells moved to within %.2f um of a strap pair, %.2f um on average, at most %.2f um (%s)" \
          [llength $moves] [llength $clock_cells] $::env(HWS_CLOCK_FEED_DISTANCE) \
          [expr {[llength $moves] ? double($total) / $dbu / [llength $moves] : 0.0}] \
          [expr {[llength $moves] ? double([lindex $moves 0 0]) / $dbu : 0.0}] \
          [expr {[llength $moves] ? [lindex $moves 0 1] : "none"}]]
