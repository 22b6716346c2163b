# ----------------------------------------------------------------------
# grt_pre.tcl  Row-end straps in the pin channels, hold repair settings
# ----------------------------------------------------------------------
# Runs at the start of global routing, once placement and the clock tree
# are fixed, so that neither of them sees what is drawn here.

# ======================================================================
# M5 pair at the row end of a pin channel
# ======================================================================
# pdn.tcl draws only every other M5 pair within 10 um of an SRAM's pin
# edge. Where the last pair drawn before the rows' end at the 2 um halo
# stands more than one strap pitch from that end, the rails' ends hang
# on one feed. The left-out pair next to it is drawn here: every shape
# of the drawn pair within the channel's height (its M5 straps, the via
# stacks from the M2 rails with their patches, and the vias up to M6)
# is copied one pitch towards the row end. Drawn before placement, the
# pair changed the routability-driven placement and with it the clock
# tree.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

# The M5 strap plan of pdn.tcl: width, spacing, pitch, offset (um)
set width   0.120
set spacing 0.072
set pitch   2.7
set offset  0.300
set span    [expr {2 * $width + $spacing}]
set m5      [$tech findLayer M5]

# Copies the shapes of the power and ground nets that lie within x0..x1
# (dbu), shifted by dx: vias up to M6 and other small shapes (the via
# stacks' patches) whose centres lie within y0..y1, and M5 straps clipped
# to y0..y1 and reaching past it by reach, onto the parts drawn before.
# Vias above M6 would land on no strap once shifted.
proc copy_shapes {block m5 x0 x1 y0 y1 dx reach} {
    set copied 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $x0 || [$box xMax] > $x1} {
                    continue
                }
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    if {$y < $y0 || $y > $y1} {
                        continue
                    }
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getTopLayer] getRoutingLevel] > 6} {
                        continue
                    }
                    lappend shapes [list via $via [expr {$x + $dx}] $y [$box getWireShapeType]]
                    continue
                }
                set ya [$box yMin]
                set yb [$box yMax]
                if {[$box getTechLayer] eq $m5} {
                    set ya [expr {max($ya, $y0 - $reach)}]
                    set yb [expr {min($yb, $y1 + $reach)}]
                    if {$yb <= $ya} {
                        continue
                    }
                } elseif {($ya + $yb) / 2 < $y0 || ($ya + $yb) / 2 > $y1} {
                    continue
                }
                lappend shapes [list wire [$box getTechLayer] [expr {[$box xMin] + $dx}] $ya \
                                    [expr {[$box xMax] + $dx}] $yb [$box getWireShapeType]]
            }
        }
        if {![llength $shapes]} {
            continue
        }
        set target [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y type
                odb::dbSBox_create $target $via $x $y $type
            } else {
                lassign $shape - layer xa ya xb yb type
                odb::dbSBox_create $target $layer $xa $ya $xb $yb $type
            }
            incr copied
        }
    }
    return $copied
}

set drawn 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set east [expr {[$inst getOrient] in {R0 MX}}]
    if {$east} {
        set row_end [expr {double([$box xMin]) / $dbu - 2.0}]
    } else {
        set row_end [expr {double([$box xMax]) / $dbu + 2.0}]
    }
    set y0 [expr {max([$box yMin] - 2 * $dbu, [$core yMin])}]
    set y1 [expr {min([$box yMax] + 2 * $dbu, [$core yMax])}]

    # The drawn pair (even index) nearest the row end on the rows' side
    set kept ""
    for {set pair 0} {$core_x0 + $offset + $pair * $pitch < $row_end + 2 * $pitch} {incr pair 2} {
        set start [expr {$core_x0 + $offset + $pair * $pitch}]
        if {($east && $start + $span <= $row_end) || (!$east && $start >= $row_end)} {
            if {$kept eq "" || ($east && $start > $kept) || (!$east && $start < $kept)} {
                set kept $start
            }
        }
    }
    if {$kept eq ""} {
        continue
    }
    set gap [expr {$east ? $row_end - $kept - $span : $kept - $row_end}]
    if {$gap <= $pitch} {
        continue
    }
    set dx [expr {round(($east ? $pitch : -$pitch) * $dbu)}]
    set x0 [expr {round(($kept - 0.06) * $dbu)}]
    set x1 [expr {round(($kept + $span + 0.06) * $dbu)}]
    set count [copy_shapes $block $m5 $x0 $x1 $y0 $y1 $dx $dbu]
    if {!$count} {
        utl::error FLW 930 "grt_pre: no shapes of the M5 pair at [format %.2f $kept] um beside [$inst getName]"
    }
    puts [format "grt_pre: M5 pair drawn at %.2f um beside %s, %.2f um from the row end, %d shapes" \
              [expr {$kept + ($east ? $pitch : -$pitch)}] [$inst getName] [expr {$gap - $pitch}] $count]
    incr drawn
}
puts "grt_pre: $drawn row-end M5 pairs drawn"

# ======================================================================
# M5 straps at half pitch over the SRAMs that draw the most drop
# ======================================================================
# The SRAMs named in HWS_DENSE_STRAP_SRAMS read about 0.2% more drop
# than the cells around them, most of it between their M4 supply pins
# and the M5 straps at 2.7 um. Each M5 pair over such an SRAM is copied
# half a pitch over, with its vias down to the SRAM's pins and up to M6,
# within the SRAM's outline. The hot-spot ECO cannot add them, since vias
# to the pins would change M4 on a routed design.
foreach name $::env(HWS_DENSE_STRAP_SRAMS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        utl::error FLW 931 "grt_pre: no SRAM $name for dense straps"
    }
    set box   [$inst getBBox]
    set shift [expr {round($pitch / 2 * $dbu)}]
    set count [copy_shapes $block $m5 [$box xMin] [expr {[$box xMax] - $shift}] [$box yMin] [$box yMax] $shift 0]
    if {!$count} {
        utl::error FLW 932 "grt_pre: no M5 straps over $name"
    }
    puts "grt_pre: M5 pairs at half pitch over $name, $count shapes"
}

# ======================================================================
# Hold repair after global routing
# ======================================================================
# The clock tree stage pads hold to HOLD_SLACK_MARGIN. Here repair takes
# on only the ends that miss that margin on global-route wires, and pads
# no end that meets it: padding every narrow end took 1,786 hold buffers
# for the 134 ends that missed (run 28's tree), 138 without it. The
# routed design's hold is repaired on extracted wires after detailed
# routing (drt_post.tcl).
source $::env(PROJECT_ROOT)/$::env(HWS_GRT_HOLD_TCL)
