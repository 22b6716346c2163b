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

# Lower left corner in um, snapped down to the site grid, then placed and fixed
proc place_sram {name x y orient} {
    global core_x0 core_y0 site_width row_height
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    set inst [sram_inst $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-14s %-4s at %.3f %.3f" $name $orient $x $y]
}

# ======================================================================
# North: packet buffer pair, pins facing the fetcher (west) and parser (east)
# ======================================================================
lassign [macro_size u_pktbuf_lo] width height
set x [expr {$core_x0 + 0.33 * $core_w - $width}]
set y [expr {$core_y1 - $height}]
place_sram u_pktbuf_lo $x                      $y R0
place_sram u_pktbuf_hi [expr {$x + $width + $site_width}] $y MY

# ======================================================================
# South-west: kernel descriptor pair, pins east toward the grid walker
# ======================================================================
lassign [macro_size u_kdesc_lo] width height
set x [expr {$core_x0 + 0.08 * $core_w}]
place_sram u_kdesc_lo $x                                 $core_y0 MY
place_sram u_kdesc_hi [expr {$x + $width + $channel}]    $core_y0 MY

# ======================================================================
# South-east: retire pair, pins west toward the completion slice
# ======================================================================
lassign [macro_size u_retire_rec] width height
set x [expr {$core_x0 + 0.80 * $core_w - 2 * $width - $channel - 2.0}]
place_sram u_retire_rec $x                               $core_y0 R0
place_sram u_retire_cnt [expr {$x + $width + $channel}]  $core_y0 R0

# ======================================================================
# East column: event banks pin edge to pin edge (south), queue context (north)
# ======================================================================
lassign [macro_size u_event_even] width height
set x [expr {$core_x1 - $width}]
place_sram u_event_even $x                               $core_y0 R0
place_sram u_event_odd  [expr {$x - $channel - $width}]  $core_y0 MY

lassign [macro_size u_qctx] width height
place_sram u_qctx [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0
