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
# Taps stand every 25 um in every row, both ends included.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set tap_area    [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set utilization [expr {$::env(HWS_UTILIZATION) / 100.0}]
set aspect      $::env(HWS_ASPECT)
set margin      $::env(HWS_CORE_MARGIN)

set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set height    [expr {sqrt($core_area / $aspect)}]
set taps      [expr {ceil($height / $row_height) * (ceil($aspect * $height / 25.0) + 1)}]
set core_area [expr {$core_area + $taps * $tap_area / $utilization}]
set height    [expr {sqrt($core_area / $aspect)}]

set rows      [expr {int(ceil($height / $row_height))}]
set sites     [expr {int(ceil($aspect * $rows * $row_height / $site_width))}]
set margin_x  $margin
set margin_y  $margin

# The frozen outline replaces the estimate. Its core sits twice as far
# from the east and west edges as from the north and south ones, so that
# core and die are both 2:1.
if {[info exists ::env(HWS_CORE_ROWS)]} {
    set estimate  [expr {100.0 * ($cell_area + $scan_area + $macro_area + $taps * $tap_area) / ($rows * $row_height * $sites * $site_width)}]
    set rows      $::env(HWS_CORE_ROWS)
    set sites     $::env(HWS_CORE_SITES)
    set margin_x  $::env(HWS_MARGIN_X)
    set margin_y  $::env(HWS_MARGIN_Y)
    puts [format "floorplan: frozen outline, %d rows of %d sites (the estimate gave %.1f%% at its own size)" $rows $sites $estimate]
}
set height    [expr {$rows * $row_height}]
set width     [expr {$sites * $site_width}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                          [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "floorplan: cells %.1f um2, scan growth %.1f, macros %.1f, taps %.1f" \
          $cell_area $scan_area $macro_area [expr {$taps * $tap_area}]]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %s" $width $height $rows $::env(DIE_AREA)]
