# ----------------------------------------------------------------------
# floorplan.tcl  Core and die sized from the netlist's area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ======================================================================
# Area of the netlist
# ======================================================================
# Every register but those of the reset synchronizers becomes a scan flop
# after the floorplan, so the swap's growth is counted here.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
}

# ======================================================================
# Core and die
# ======================================================================
# Taps stand every 25 um in every row, both ends included. Lockup
# latches, port buffers and timing repair at global placement then grow
# the standard cells by HWS_CELL_GROWTH.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set tap_area    [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set utilization [expr {$::env(HWS_UTILIZATION) / 100.0}]
set aspect      $::env(HWS_ASPECT)
set growth      $::env(HWS_CELL_GROWTH)
set margin      $::env(HWS_CORE_MARGIN)

set core_area [expr {($growth * ($cell_area + $scan_area) + $macro_area) / $utilization}]
set height    [expr {sqrt($core_area / $aspect)}]
set taps      [expr {ceil($height / $row_height) * (ceil($aspect * $height / 25.0) + 1)}]
set placed    [expr {$growth * ($cell_area + $scan_area + $taps * $tap_area) + $macro_area}]
set height    [expr {sqrt($placed / $utilization / $aspect)}]

# Whole rows nearest the target, and the die margins in the core's own
# aspect, so that core and die are both 2:1
set rows      [expr {int(round($height / $row_height))}]
set sites     [expr {int(round($aspect * $rows * $row_height / $site_width))}]
set margin_x  [expr {$aspect * $margin}]
set margin_y  $margin
set estimate  [expr {100.0 * $placed / ($rows * $row_height * $sites * $site_width)}]

# A frozen outline replaces the estimate.
if {[info exists ::env(HWS_CORE_ROWS)] && $::env(HWS_CORE_ROWS) ne ""} {
    set own       [format "%.1f%% at %d rows" $estimate $rows]
    set rows      $::env(HWS_CORE_ROWS)
    set sites     $::env(HWS_CORE_SITES)
    set margin_x  $::env(HWS_MARGIN_X)
    set margin_y  $::env(HWS_MARGIN_Y)
    set estimate  [expr {100.0 * $placed / ($rows * $row_height * $sites * $site_width)}]
    puts [format "floorplan: frozen outline, %d rows of %d sites, estimate %.1f%% (%s of its own)" \
              $rows $sites $estimate $own]
}
set height    [expr {$rows * $row_height}]
set width     [expr {$sites * $site_width}]

# The die must fit the chip's slot, whichever way the outline was found.
set die_width  [expr {2 * $margin_x + $width}]
set die_height [expr {2 * $margin_y + $height}]
if {$die_width > $::env(HWS_SLOT_WIDTH) + 1e-6 || $die_height > $::env(HWS_SLOT_HEIGHT) + 1e-6} {
    utl::error FLW 908 [format "floorplan: die %.3f x %.3f um exceeds the slot of %s x %s um" \
                            $die_width $die_height $::env(HWS_SLOT_WIDTH) $::env(HWS_SLOT_HEIGHT)]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                          [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "floorplan: cells %.1f um2, scan growth %.1f, macros %.1f, taps %.1f, growth %.3f" \
          $cell_area $scan_area $macro_area [expr {$taps * $tap_area}] $growth]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %s, estimated utilization %.1f%%" \
          $width $height $rows $sites $::env(DIE_AREA) $estimate]
