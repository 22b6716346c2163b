# ----------------------------------------------------------------------
# eco.tcl  Supply reinforcement of the hot spots, metal only
# ----------------------------------------------------------------------
# Run in the layout tool from the project root. HWS_ODB is a copy of the
# frozen routed database, HWS_HOT_SPOTS the list of eco/hot_spots.tcl,
# and HWS_ECO_ODB and HWS_ECO_DEF name the results.
#
# New straps go over the supply pins of the SRAMs and into the reserved
# strap sites near a hot tile, and the hot rail takes more between its
# hot tile and the nearest bump of that rail, all on M6 and M7, with vias
# down to M5 and up to M8. A strap is split around every signal wire and via on its layer,
# so that no net is rerouted and M1 to M4 stay as they were. Vias to the
# SRAM pins would add M4 shapes, so the M5 straps over the SRAMs are left
# as they are.

# Reach around a hot tile, new pairs between each two of the grid's
# 5.4 um pairs, the hot rail's straps on the way to its bump, clearance
# to other wiring and the shortest segment kept
set near_um         20.0
set offsets_um      {1.35 2.7 4.05}
set path_offsets_um {0.9 1.35 1.8 2.25 2.7 3.15 3.6 4.05 4.5 4.95}
set clear_um        0.1
set shortest_um     1.0

foreach name {HWS_ODB HWS_HOT_SPOTS HWS_ECO_ODB HWS_ECO_DEF} {
    if {![info exists ::env($name)]} {
        puts "eco: $name is not set"
        exit 1
    }
}

read_db $::env(HWS_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc append_to {name outer inner value} {
    upvar #0 $name table
    if {[info exists table] && [dict exists $table $outer $inner]} {
        dict set table $outer $inner [linsert [dict get $table $outer $inner] end $value]
    } else {
        dict set table $outer $inner [list $value]
    }
}

proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# ======================================================================
# Hot tiles
# ======================================================================
set near {}
set hot_rails {}
set file [open $::env(HWS_HOT_SPOTS)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^\s*\d+,\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s} $line -> x0 y0 x1 y1]} {
        close $file
        puts "eco: line of $::env(HWS_HOT_SPOTS) not understood: $line"
        exit 1
    }
    lappend near [grow [list [um $x0] [um $y0] [um $x1] [um $y1]] [um $near_um]]
    set rails [lsort -unique [regexp -all -inline {VDD|VSS} [lrange $line 7 end]]]
    if {$rails eq ""} {
        close $file
        puts "eco: line of $::env(HWS_HOT_SPOTS) names no rail: $line"
        exit 1
    }
    foreach rail $rails {
        lappend hot_rails [list $rail [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}
close $file
puts "eco: [llength $near] hot tiles"

proc near_hot {box} {
    if {$box eq ""} {
        return 0
    }
    foreach area $::near {
        if {[overlap $box $area]} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Frozen state
# ======================================================================
# Cells and signal wiring, compared again before the database is written
proc frozen_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    set wires {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            lappend wires "[$net getName] [$wire length] [$wire count]"
        }
    }
    return [list [llength $cells] [lsort $cells] [lsort $wires]]
}
set before [frozen_state]

# ======================================================================
# Supply straps and vias
# ======================================================================
# straps: net -> layer -> boxes of STRIPE wires
# masters: "bottom top dx dy" -> block or tech via of that size
# via_boxes: bottom layer -> outlines of the supply vias above it
set straps    {}
set masters   {}
set via_boxes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "eco: no net $net_name"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
                dict set masters "$bottom $top [$sbox getDX] [$sbox getDY]" $via
                dict lappend via_boxes $bottom [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {[$sbox getWireShapeType] eq "STRIPE"} {
                append_to straps $net_name [[$sbox getTechLayer] getName] \
                    [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# ======================================================================
# Strap sites
# ======================================================================
# Each site is {net layer box}: pairs between the existing ones over the
# supply pins of an SRAM near a hot tile, and the reserved sites near one.
set sites {}

proc add_site {net layer box} {
    dict set ::sites "$net $layer $box" [list $net $layer $box]
}

proc pin_area {inst} {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set area {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL"} {
                    continue
                }
                if {[$inst getOrient] eq "MY"} {
                    set x0 [expr {[$box xMin] + $width - [$shape xMax]}]
                    set x1 [expr {[$box xMin] + $width - [$shape xMin]}]
                } else {
                    set x0 [expr {[$box xMin] + [$shape xMin]}]
                    set x1 [expr {[$box xMin] + [$shape xMax]}]
                }
                set y0 [expr {[$box yMin] + [$shape yMin]}]
                set y1 [expr {[$box yMin] + [$shape yMax]}]
                if {$area eq ""} {
                    set area [list $x0 $y0 $x1 $y1]
                } else {
                    lassign $area ax0 ay0 ax1 ay1
                    set area [list [expr {min($ax0, $x0)}] [expr {min($ay0, $y0)}] [expr {max($ax1, $x1)}] [expr {max($ay1, $y1)}]]
                }
            }
        }
    }
    return $area
}

set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set area [pin_area $inst]
    if {$area eq "" || ![near_hot $area]} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "eco: [$inst getName] is turned [$inst getOrient], which the pin area does not handle"
        exit 1
    }
    incr sram_count
    lassign $area ax0 ay0 ax1 ay1
    foreach net {VDD VSS} {
        # M6 runs across the SRAM, M7 along it
        foreach strap [dict get $straps $net M6] {
            lassign $strap x0 y0 x1 y1
            if {$x0 > $ax0 || $x1 < $ax1} {
                continue
            }
            foreach offset $offsets_um {
                set y [expr {$y0 + [um $offset]}]
                if {$y >= $ay0 && $y + ($y1 - $y0) <= $ay1} {
                    add_site $net M6 [list $ax0 $y $ax1 [expr {$y + $y1 - $y0}]]
                }
            }
        }
        foreach strap [dict get $straps $net M7] {
            lassign $strap x0 y0 x1 y1
            if {$y0 >= $ay1 || $y1 <= $ay0} {
                continue
            }
            foreach offset $offsets_um {
                set x [expr {$x0 + [um $offset]}]
                if {$x >= $ax0 && $x + ($x1 - $x0) <= $ax1} {
                    add_site $net M7 [list $x $ay0 [expr {$x + $x1 - $x0}] $ay1]
                }
            }
        }
    }
}

# The reserved sites hold the M7 pairs that pdngen left out over the
# array: each continues the pair that stands above the array in line
# with it.
set reserved_count 0
set property [odb::dbStringProperty_find $block hws_reserved_straps]
if {$property ne "NULL"} {
    foreach site [split [$property getValue] ";"] {
        lassign $site layer x0 y0 x1 y1
        set box [list $x0 $y0 $x1 $y1]
        if {$layer ne "M7" || ![near_hot $box]} {
            continue
        }
        incr reserved_count
        foreach net {VDD VSS} {
            foreach strap [dict get $straps $net M7] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 >= $x0 - [um 0.3] && $sx1 <= $x1 + [um 0.3] && $sy0 >= $y1 && $sy0 <= $y1 + [um 2.0]} {
                    add_site $net M7 [list $sx0 $y0 $sx1 $sy0]
                }
            }
        }
    }
}

# Copies of a net's straps on one layer, moved across by each offset and
# cut to a box. A vertical layer is handled with x and y swapped.
proc flip {box vertical} {
    lassign $box x0 y0 x1 y1
    return [expr {$vertical ? [list $y0 $x0 $y1 $x1] : $box}]
}

proc shifted_sites {net layer box offsets} {
    set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
    lassign [flip $box $vertical] bx0 by0 bx1 by1
    set count 0
    foreach strap [dict get $::straps $net $layer] {
        lassign [flip $strap $vertical] x0 y0 x1 y1
        if {$x1 <= $bx0 || $x0 >= $bx1} {
            continue
        }
        foreach offset $offsets {
            set y [expr {$y0 + [um $offset]}]
            if {$y >= $by0 && $y + $y1 - $y0 <= $by1} {
                add_site $net $layer [flip [list [expr {max($x0, $bx0)}] $y [expr {min($x1, $bx1)}] [expr {$y + $y1 - $y0}]] $vertical]
                incr count
            }
        }
    }
    return $count
}

# The drop of an SRAM node is spread over the M5 to M9 grid between the
# node and its bumps, and M8 and M9 are drawn at their widest and closest.
# So the hot rail takes M6 and M7 straps between the grid's pairs over the
# whole box from its hot tile to the nearest bump of that rail.
set bump_procs_only 1
source flow/bump_sources.tcl
set bumps [block_bumps]
set path_count 0
foreach hot $hot_rails {
    lassign $hot net tx0 ty0 tx1 ty1
    set centre_x [expr {($tx0 + $tx1) / 2.0 / $dbu}]
    set centre_y [expr {($ty0 + $ty1) / 2.0 / $dbu}]
    set nearest ""
    foreach bump $bumps {
        lassign $bump bump_net bump_x bump_y
        set distance [expr {hypot($bump_x - $centre_x, $bump_y - $centre_y)}]
        if {$bump_net eq $net && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $bump_x $bump_y]
        }
    }
    if {$nearest eq ""} {
        puts "eco: no $net bump"
        exit 1
    }
    lassign $nearest distance bump_x bump_y
    lassign [grow [list $tx0 $ty0 $tx1 $ty1] [um $near_um]] wx0 wy0 wx1 wy1
    set half [um [expr {$bump_pad / 2.0}]]
    set wx0 [expr {min($wx0, [um $bump_x] - $half)}]
    set wy0 [expr {min($wy0, [um $bump_y] - $half)}]
    set wx1 [expr {max($wx1, [um $bump_x] + $half)}]
    set wy1 [expr {max($wy1, [um $bump_y] + $half)}]
    puts [format "eco: %s path from the hot tile to the bump at %.1f, %.1f, %.1f um away" $net $bump_x $bump_y $distance]
    lappend near [list $wx0 $wy0 $wx1 $wy1]

    foreach layer {M6 M7} {
        incr path_count [shifted_sites $net $layer [list $wx0 $wy0 $wx1 $wy1] $path_offsets_um]
    }
}

# Sites on one track that overlap or touch become one
set tracks {}
foreach site [dict values $sites] {
    lassign $site net layer box
    lassign $box x0 y0 x1 y1
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        dict lappend tracks [list $net $layer V $x0 $x1] [list $y0 $y1]
    } else {
        dict lappend tracks [list $net $layer H $y0 $y1] [list $x0 $x1]
    }
}
set sites {}
dict for {track spans} $tracks {
    lassign $track net layer direction low high
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {[llength $runs] && $from <= [lindex $runs end 1]} {
            lset runs end 1 [expr {max([lindex $runs end 1], $to)}]
        } else {
            lappend runs [list $from $to]
        }
    }
    foreach run $runs {
        lassign $run from to
        if {$direction eq "V"} {
            lappend sites [list $net $layer [list $low $from $high $to]]
        } else {
            lappend sites [list $net $layer [list $from $low $to $high]]
        }
    }
}
puts "eco: $sram_count SRAMs and $reserved_count reserved sites near hot tiles, $path_count sites on the paths to the bumps, [llength $sites] strap sites"

# ======================================================================
# Obstacles on M6 and M7
# ======================================================================
# Every signal wire and via, and every shape of the other supply net,
# near a strap site. A via counts with its whole outline on both of its
# metal layers. Shapes of a segment's own net are no obstacle, so that a
# reserved-site strap joins the strap above it.
set reach {}
foreach site $sites {
    lappend reach [grow [lindex $site 2] [um 1.0]]
}

proc note_obstacle {layer box {owner ""}} {
    if {$layer ni {M6 M7}} {
        return
    }
    foreach area $::reach {
        if {[overlap $box $area]} {
            dict lappend ::obstacles $layer [list $box $owner]
            return
        }
    }
}

set obstacles {M6 {} M7 {}}
set shape [odb::dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            note_obstacle [[$via getBottomLayer] getName] $box
            note_obstacle [[$via getTopLayer] getName] $box
        } else {
            note_obstacle [[$shape getTechLayer] getName] $box
        }
    }
}
odb::delete_dbWireShapeItr $iterator
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                note_obstacle [[$via getBottomLayer] getName] $box $net_name
                note_obstacle [[$via getTopLayer] getName] $box $net_name
            } else {
                note_obstacle [[$sbox getTechLayer] getName] $box $net_name
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        note_obstacle [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "eco: [llength [dict get $obstacles M6]] obstacles on M6, [llength [dict get $obstacles M7]] on M7"

# ======================================================================
# Strap segments
# ======================================================================
# A site is cut wherever an obstacle, grown by the clearance, touches it.
# Pieces shorter than shortest_um are dropped. A piece that is kept is an
# obstacle to the other net's sites, since sites of the two nets can overlap.
proc segments {net layer box} {
    lassign $box x0 y0 x1 y1
    set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set low  [expr {$vertical ? $y0 : $x0}]
    set high [expr {$vertical ? $y1 : $x1}]
    set cuts {}
    foreach obstacle [dict get $::obstacles $layer] {
        lassign $obstacle shape owner
        if {$owner eq $net} {
            continue
        }
        set grown [grow $shape [um $::clear_um]]
        if {![overlap $grown $box]} {
            continue
        }
        lassign $grown gx0 gy0 gx1 gy1
        lappend cuts [expr {$vertical ? [list $gy0 $gy1] : [list $gx0 $gx1]}]
    }
    set pieces {}
    set start $low
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut from to
        if {$from > $start} {
            lappend pieces [list $start [expr {min($from, $high)}]]
        }
        set start [expr {max($start, $to)}]
        if {$start >= $high} {
            break
        }
    }
    if {$start < $high} {
        lappend pieces [list $start $high]
    }
    set out {}
    foreach piece $pieces {
        lassign $piece from to
        if {$to - $from < [um $::shortest_um]} {
            continue
        }
        lappend out [expr {$vertical ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}]
    }
    return $out
}

set new {}
set dropped_um 0.0
foreach site $sites {
    lassign $site net layer box
    set kept 0
    foreach piece [segments $net $layer $box] {
        append_to new $net $layer $piece
        dict lappend obstacles $layer [list $piece $net]
        lassign $piece px0 py0 px1 py1
        incr kept [expr {max($px1 - $px0, $py1 - $py0)}]
    }
    lassign $box x0 y0 x1 y1
    set dropped_um [expr {$dropped_um + double(max($x1 - $x0, $y1 - $y0) - $kept) / $dbu}]
}

# ======================================================================
# Vias
# ======================================================================
# A via goes where a new segment crosses a strap of its net on the layer
# above or below, and where M7, M8 and M9 straps cross near a hot tile,
# if a via of the crossing's exact size exists in the grid and the
# crossing holds no via yet.
set layer_pairs {{M5 M6} {M6 M7} {M7 M8} {M8 M9}}
set placed {}
set missing_master 0

proc crossing {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return ""
    }
    return [list $x0 $y0 $x1 $y1]
}

# A crossing must take the full width of both wires, or the via's metal
# would stick out of a segment that ends inside it.
proc full_crossing {lower upper} {
    set box [crossing $lower $upper]
    if {$box eq ""} {
        return ""
    }
    lassign $box x0 y0 x1 y1
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    set lower_width [expr {min($lx1 - $lx0, $ly1 - $ly0)}]
    set upper_width [expr {min($ux1 - $ux0, $uy1 - $uy0)}]
    if {min($x1 - $x0, $y1 - $y0) < min($lower_width, $upper_width)
        || max($x1 - $x0, $y1 - $y0) < max($lower_width, $upper_width)} {
        return ""
    }
    return $box
}

proc has_via {bottom box} {
    if {[dict exists $::via_boxes $bottom]} {
        foreach other [dict get $::via_boxes $bottom] {
            if {[overlap $other $box]} {
                return 1
            }
        }
    }
    return 0
}

foreach net {VDD VSS} {
    set all [dict get $straps $net]
    dict for {layer pieces} [expr {[dict exists $new $net] ? [dict get $new $net] : {}}] {
        foreach piece $pieces {
            dict set all $layer [linsert [expr {[dict exists $all $layer] ? [dict get $all $layer] : {}}] end $piece]
        }
    }
    foreach pair $layer_pairs {
        lassign $pair bottom top
        if {![dict exists $all $bottom] || ![dict exists $all $top]} {
            continue
        }
        set new_bottom [expr {[dict exists $new $net $bottom] ? [dict get $new $net $bottom] : {}}]
        set new_top    [expr {[dict exists $new $net $top] ? [dict get $new $net $top] : {}}]
        foreach lower [dict get $all $bottom] {
            foreach upper [dict get $all $top] {
                set old_pair [expr {$lower ni $new_bottom && $upper ni $new_top}]
                if {$old_pair && ($bottom ni {M7 M8} || ![near_hot [crossing $lower $upper]])} {
                    continue
                }
                set box [full_crossing $lower $upper]
                if {$box eq "" || [has_via $bottom $box]} {
                    continue
                }
                lassign $box x0 y0 x1 y1
                set key "$bottom $top [expr {$x1 - $x0}] [expr {$y1 - $y0}]"
                if {![dict exists $masters $key]} {
                    incr missing_master
                    continue
                }
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                dict lappend via_boxes $bottom $box
                set lower_id [expr {$lower in $new_bottom ? "$bottom $lower" : "grid"}]
                set upper_id [expr {$upper in $new_top ? "$top $upper" : "grid"}]
                dict lappend placed $net [list [dict get $masters $key] $x $y $bottom $lower_id $upper_id]
            }
        }
    }
}

# ======================================================================
# New supply wiring
# ======================================================================
# Only segments that reach the grid through their vias are kept, since a
# loose piece would split the net. Each net gets one more special wire,
# with the straps as STRIPE.
set totals {}
set loose 0
foreach net {VDD VSS} {
    set vias [expr {[dict exists $placed $net] ? [dict get $placed $net] : {}}]
    set joined {grid 1}
    set grown 1
    while {$grown} {
        set grown 0
        foreach via $vias {
            lassign $via master x y bottom lower_id upper_id
            if {[dict exists $joined $lower_id] != [dict exists $joined $upper_id]} {
                dict set joined $lower_id 1
                dict set joined $upper_id 1
                set grown 1
            }
        }
    }

    if {![dict exists $new $net] && $vias eq ""} {
        continue
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    dict for {layer pieces} [expr {[dict exists $new $net] ? [dict get $new $net] : {}}] {
        foreach piece $pieces {
            if {![dict exists $joined "$layer $piece"]} {
                incr loose
                continue
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$piece STRIPE
            lassign $piece x0 y0 x1 y1
            dict incr totals "$layer straps"
            dict set totals "$layer um" [expr {([dict exists $totals "$layer um"] ? [dict get $totals "$layer um"] : 0.0) \
                                               + double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
        }
    }
    foreach via $vias {
        lassign $via master x y bottom lower_id upper_id
        if {[dict exists $joined $lower_id] && [dict exists $joined $upper_id]} {
            odb::dbSBox_create $swire $master $x $y STRIPE
            dict incr totals "$bottom vias"
        }
    }
}

# ======================================================================
# Frozen check and results
# ======================================================================
set after [frozen_state]
set cells_added [expr {[lindex $after 0] - [lindex $before 0]}]
set cells_changed [expr {[lindex $after 1] ne [lindex $before 1]}]
set rerouted 0
foreach old [lindex $before 2] new_wire [lindex $after 2] {
    if {$old ne $new_wire} {
        incr rerouted
    }
}

foreach layer {M6 M7} {
    if {[dict exists $totals "$layer straps"]} {
        puts [format "eco: %s  %d strap segments, %.1f um" $layer [dict get $totals "$layer straps"] [dict get $totals "$layer um"]]
    }
}
foreach layer {M5 M6 M7 M8} {
    if {[dict exists $totals "$layer vias"]} {
        puts "eco: vias from $layer up  [dict get $totals "$layer vias"]"
    }
}
puts [format "eco: %.1f um of strap sites left free for signal wiring, %d segments left out unjoined, %d crossings without a via of their size" \
          $dropped_um $loose $missing_master]
puts "eco: nets rerouted $rerouted, cells added $cells_added"
if {$rerouted || $cells_added || $cells_changed} {
    puts "eco: the ECO changed cells or signal wiring"
    exit 1
}

write_db $::env(HWS_ECO_ODB)
write_def $::env(HWS_ECO_DEF)
