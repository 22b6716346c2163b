# ----------------------------------------------------------------------
# macro_place.tcl  SRAMs placed in their floorplan regions
# ----------------------------------------------------------------------
# Regions follow the data flow. Signal pins lie on each macro's left edge
# (M4), so R0 faces them west and MY east. Macros sit flush with the core
# edge, because rows under 14 um beside a macro get no taps.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Pin channel between macros that face each other or stand side by side
set channel 10.0

# The kit macro inside a wrapper instance, found by query
proc sram_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$name?u_ram" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 902 "macro_place: no SRAM inside $name"
}

proc macro_size {name} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set master [[sram_inst $name] getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# First M4 signal pin of a macro, as its box in the placed orientation relative
# to the lower left corner: {x0 y0 x1 y1} in dbu
proc pin_box {master orient} {
    set width  [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set x0 [$box xMin]
                set x1 [$box xMax]
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                return [list $x0 $y0 $x1 $y1]
            }
        }
    }
    utl::error FLW 904 "macro_place: [$master getName] has no M4 signal pin"
}

# Track positions of a layer in one direction: {origin step}
proc track_pattern {layer direction} {
    set grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# Lower left corner in um, snapped to the site and row grid, placed and
# fixed; returns x. Rows are tried outward from the given one until the M4
# pins sit on M4 tracks, which the router needs to reach them. Sites are
# tried toward side (-1 west, 1 east) until no M5 track crosses the pins,
# nor an M3 track where the pins are narrower than its pitch: a via on the
# pin itself breaks the spacing to the macro's own M4 supply pins, and
# detailed routing did not close at such macros.
proc place_sram {name x y orient side} {
    global core_x0 core_y0 core_y1 site_width row_height
    set dbu    [[ord::get_db_block] getDefUnits]
    set inst   [sram_inst $name]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign [pin_box $master $orient] pin_x0 pin_y0 pin_x1 pin_y1
    lassign [track_pattern M4 y] m4_origin m4_step
    lassign [track_pattern M3 x] m3_origin m3_step
    lassign [track_pattern M5 x] m5_origin m5_step

    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    set found ""
    foreach row {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set candidate [expr {$y + $row * $row_height}]
        set centre [expr {round($candidate * $dbu) + ($pin_y0 + $pin_y1) / 2}]
        if {$candidate >= $core_y0 - 1e-6 && $candidate + $height <= $core_y1 + 1e-6
            && ($centre - $m4_origin) % $m4_step == 0} {
            set found $candidate
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 903 "macro_place: no row puts the pins of $name on the M4 tracks"
    }
    set y $found

    # The second macro of a pair snaps away from the first, to keep the gap.
    if {$side > 0} {
        set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    } else {
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    }
    for {set site 0} {$site < 24} {incr site} {
        set low  [expr {round(($x + $side * $site * $site_width) * $dbu) + $pin_x0}]
        set high [expr {round(($x + $side * $site * $site_width) * $dbu) + $pin_x1}]
        set m3 [expr {$m3_origin + int(ceil(double($low - $m3_origin) / $m3_step)) * $m3_step}]
        set m5 [expr {$m5_origin + int(ceil(double($low - $m5_origin) / $m5_step)) * $m5_step}]
        if {($m3 > $high || $high - $low >= $m3_step) && $m5 > $high} {
            break
        }
    }
    if {$site == 24} {
        utl::error FLW 905 "macro_place: every site near $name puts an M3 or M5 track over its pins"
    }
    set x [expr {$x + $side * $site * $site_width}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-14s %-4s at %.3f %.3f" $name $orient $x $y]
    return $x
}

# ======================================================================
# North: packet buffer pair, pins facing the fetcher (west) and parser (east)
# ======================================================================
lassign [macro_size u_pktbuf_lo] width height
set x [expr {$core_x0 + 0.33 * $core_w - $width}]
set y [expr {$core_y1 - $height}]
set x [place_sram u_pktbuf_lo $x $y R0 -1]
place_sram u_pktbuf_hi [expr {$x + $width + $site_width}] $y MY 1

# ======================================================================
# South-west: kernel descriptor pair, pins east toward the grid walker
# ======================================================================
lassign [macro_size u_kdesc_lo] width height
set x [expr {$core_x0 + 0.08 * $core_w}]
set x [place_sram u_kdesc_lo $x $core_y0 MY -1]
place_sram u_kdesc_hi [expr {$x + $width + $channel}] $core_y0 MY 1

# ======================================================================
# South-east: retire pair, pins west toward the completion slice
# ======================================================================
lassign [macro_size u_retire_rec] width height
set x [expr {$core_x0 + 0.80 * $core_w - 2 * $width - $channel - 2.0}]
set x [place_sram u_retire_rec $x $core_y0 R0 -1]
place_sram u_retire_cnt [expr {$x + $width + $channel}] $core_y0 R0 1

# ======================================================================
# East column: event banks pin edge to pin edge (south), queue context (north)
# ======================================================================
lassign [macro_size u_event_even] width height
set x [place_sram u_event_even [expr {$core_x1 - $width}] $core_y0 R0 -1]
place_sram u_event_odd [expr {$x - $channel - $width}] $core_y0 MY -1

lassign [macro_size u_qctx] width height
place_sram u_qctx [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0 -1
