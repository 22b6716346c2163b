# ----------------------------------------------------------------------
# feco_place.tcl  Legalization of the functional ECO's new cells
# ----------------------------------------------------------------------
# Run in the layout tool from the project root. HWS_ODB is the patched
# database, HWS_NEW_CELLS lists its new cells and HWS_CHANGED_NETS the nets
# to be routed, one name a line, and HWS_PLACED_ODB, HWS_PLACED_DEF and
# HWS_PLACE_REPORT name the results. Every other cell keeps its site: a
# new cell that finds no free site without moving one stops the stage.
#
# Every other net keeps its wiring too, so a new cell must also find a
# site where that wiring leaves its M2 shapes clear and each of its M1
# pins a free M2 track. A site that fails is barred by a placement
# blockage for the next round, and the blockages are removed at the end.

# Filler window around a new cell's first location, in sites either side
# beyond its own width and in rows above and below, widened step by step
# for a cell that finds no place
set window_sites  {8 24 48 96 160 240 400 600}
set window_rows   {1 2 3 4 6 8 16 32}

# Clearance from held M2 metal, and the reach on either side of an M1
# pin that an M2 access wire needs
set clear_dbu  20
set access_dbu 54

foreach name {HWS_ODB HWS_NEW_CELLS HWS_CHANGED_NETS HWS_PLACED_ODB HWS_PLACED_DEF HWS_PLACE_REPORT HWS_ROUTE_NETS} {
    if {![info exists ::env($name)]} {
        puts "feco_place: $name is not set"
        exit 1
    }
}

read_db $::env(HWS_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set row   [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]

# ======================================================================
# New and start cells
# ======================================================================
set new_cells {}
set file [open $::env(HWS_NEW_CELLS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "feco_place: new cell $name is not in the database"
        exit 1
    }
    dict set new_cells $name [$inst getLocation]
}
close $file
puts "feco_place: [dict size $new_cells] new cells"

set start {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    }
}

# ======================================================================
# Held wiring on M2
# ======================================================================
# M2 segments and the M2 ends of V1 and V2 of every net that is not
# rerouted, by row
set changed {}
set file [open $::env(HWS_CHANGED_NETS)]
foreach name [split [read $file] \n] {
    if {[string trim $name] ne ""} {
        dict set changed [string trim $name] 1
    }
}
close $file

set core [$block getCoreArea]
proc row_of {y} {
    return [expr {($y - [$::core yMin]) / $::row_height}]
}

set held_m2 {}
set shape [odb::dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        for {set index [row_of [$shape yMin]]} {$index <= [row_of [expr {[$shape yMax] - 1}]]} {incr index} {
            dict lappend held_m2 $index $box
        }
    }
}
odb::delete_dbWireShapeItr $iterator

set m2_tracks {}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    lappend m2_tracks [list $origin $step]
}

# A master's box in die coordinates, for the row orientations
proc placed_box {inst box} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch -- [$inst getOrient] {
        R0    { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX    { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY    { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180  { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "orientation [$inst getOrient] of [$inst getName]" }
    }
}

proc held_overlap {box grow} {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $grow}]
    set y0 [expr {$y0 - $grow}]
    set x1 [expr {$x1 + $grow}]
    set y1 [expr {$y1 + $grow}]
    for {set index [row_of $y0]} {$index <= [row_of [expr {$y1 - 1}]]} {incr index} {
        if {![dict exists $::held_m2 $index]} {
            continue
        }
        foreach held [dict get $::held_m2 $index] {
            lassign $held hx0 hy0 hx1 hy1
            if {$hx0 < $x1 && $x0 < $hx1 && $hy0 < $y1 && $y0 < $hy1} {
                return 1
            }
        }
    }
    return 0
}

# The first reason that a placed new cell cannot be routed to, or "".
# Each M1 pin needs an M2 track that is free of held metal over the pin
# and the reach either side of it. Two pins may not share a track where
# their reaches meet, since the end-of-line rules keep their access wires
# apart, so tracks are handed out pin by pin, the pin with fewest first.
proc wiring_clash {inst} {
    set master [$inst getMaster]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"
            && [held_overlap [placed_box $inst $box] $::clear_dbu]} {
            return "obstruction under held M2"
        }
    }
    set choices {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set m1 {}
        set on_m2 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M2"} {
                    set on_m2 1
                    if {[held_overlap [placed_box $inst $box] $::clear_dbu]} {
                        return "pin $pin under held M2"
                    }
                } elseif {$layer eq "M1"} {
                    lappend m1 [placed_box $inst $box]
                }
            }
        }
        if {$on_m2 || [$iterm getNet] eq "NULL"} {
            continue
        }
        set free {}
        foreach box $m1 {
            lassign $box x0 y0 x1 y1
            set reach [list [expr {$x0 - $::access_dbu}] [expr {$x1 + $::access_dbu}]]
            foreach track $::m2_tracks {
                lassign $track origin step
                set first [expr {$origin + max(0, ($y0 - $origin + $step - 1) / $step) * $step}]
                for {set y $first} {$y <= $y1} {incr y $step} {
                    if {![held_overlap [list [lindex $reach 0] $y [lindex $reach 1] [expr {$y + 1}]] 0]} {
                        lappend free [list $y {*}$reach]
                    }
                }
            }
        }
        if {![llength $free]} {
            return "pin $pin without a free M2 track"
        }
        lappend choices [list $pin $free]
    }
    set taken {}
    foreach choice [lsort -command by_choices $choices] {
        lassign $choice pin free
        set found 0
        foreach option $free {
            lassign $option y x0 x1
            set clash 0
            foreach other $taken {
                lassign $other oy ox0 ox1
                if {$oy == $y && $ox0 < $x1 && $x0 < $ox1} {
                    set clash 1
                    break
                }
            }
            if {!$clash} {
                lappend taken $option
                set found 1
                break
            }
        }
        if {!$found} {
            return "pin $pin without an M2 track of its own"
        }
    }
    return ""
}

proc by_choices {a b} {
    return [expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}]
}

# ======================================================================
# Fillers near the new cells
# ======================================================================
# Only fillers inside a new cell's window go, so that the rest of the
# block keeps its fill and the new cells stay near their first location.
proc remove_fillers_near {names sites rows} {
    set block [ord::get_db_block]
    set windows {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        lappend windows [list [expr {$x - $sites * $::site_width}] [expr {$y - $rows * $::row_height}] \
                             [expr {$x + [$master getWidth] + $sites * $::site_width}] \
                             [expr {$y + [$master getHeight] + $rows * $::row_height}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                dict unset ::start [$inst getName]
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# ======================================================================
# Legalization
# ======================================================================
# detailed_placement moves only cells that are not LOCKED, so every
# start cell is locked around it and gets its own status back after.
proc unplaced_cells {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set first [expr {([$box yMin] - [$core yMin]) / $::row_height}]
        set last  [expr {([$box yMax] - [$core yMin] - 1) / $::row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend rows $index [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set out {}
    foreach name [dict keys $::new_cells] {
        set inst [$block findInst $name]
        set box  [$inst getBBox]
        lassign [$inst getLocation] x y
        set on_site [expr {($x - [$core xMin]) % $::site_width == 0 && ($y - [$core yMin]) % $::row_height == 0}]
        set index [expr {([$box yMin] - [$core yMin]) / $::row_height}]
        set clash 0
        foreach entry [expr {[dict exists $rows $index] ? [dict get $rows $index] : {}}] {
            lassign $entry other x0 y0 x1 y1
            if {$other ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                set clash 1
                break
            }
        }
        if {!$on_site || $clash} {
            lappend out $name
        }
    }
    return $out
}

# A site that clashes with held wiring is barred and the cell placed
# again, up to tries_per_window times before the window widens.
set tries_per_window 12
set removed 0
set barred {}
set unplaced [dict keys $new_cells]

proc place_in_window {sites rows} {
    global block start new_cells unplaced removed barred tries_per_window
    incr removed [remove_fillers_near $unplaced $sites $rows]
    for {set try 0} {$try < $tries_per_window && [llength $unplaced]} {incr try} {
        dict for {name entry} $start {
            [$block findInst $name] setPlacementStatus LOCKED
        }
        foreach name [dict keys $new_cells] {
            [$block findInst $name] setPlacementStatus PLACED
        }
        set failed [catch {detailed_placement -report_file_name [file rootname $::env(HWS_PLACE_REPORT)]_unplaced.rpt} message]
        dict for {name entry} $start {
            [$block findInst $name] setPlacementStatus [lindex $entry 0]
        }
        set unplaced [unplaced_cells]
        set clashes 0
        foreach name [dict keys $new_cells] {
            set inst [$block findInst $name]
            if {$name in $unplaced} {
                continue
            }
            set reason [wiring_clash $inst]
            if {$reason ne ""} {
                set box [$inst getBBox]
                lappend barred [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend unplaced $name
                incr clashes
                puts "feco_place: $name at [$inst getLocation]: $reason"
            }
        }
        puts "feco_place: window of $sites sites and $rows rows, try [expr {$try + 1}], $removed fillers removed,\
              [llength $unplaced] cells without a place, $clashes of them for held wiring"
        if {$failed} {
            puts "feco_place: detailed placement stopped: $message"
        }
        if {$clashes == 0} {
            break
        }
    }
}

foreach sites $window_sites rows $window_rows {
    if {![llength $unplaced]} {
        break
    }
    place_in_window $sites $rows
}

# A new cell that still finds no site takes another drive strength of
# its function, whose pins lie elsewhere, and tries the widest window
# again. The cell is new, so its size is free.
foreach name $unplaced {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)x[0-9p]+(_ASAP7_75t_.+)$} $master - function flavour]} {
        continue
    }
    foreach lib [$db getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {$other_name ne $master && [string match "${function}x*${flavour}" $other_name]} {
                $inst swapMaster $other
                puts "feco_place: $name from $master to $other_name"
                break
            }
        }
        if {[[$inst getMaster] getName] ne $master} {
            break
        }
    }
}
if {[llength $unplaced]} {
    place_in_window [lindex $window_sites end] [lindex $window_rows end]
}
foreach blockage $barred {
    odb::dbBlockage_destroy $blockage
}

# A cell that has found no site with a free M2 track for every pin in any
# window is placed on its nearest legal site all the same. Routing then
# judges its pin access: the stage after it fails on any router
# violation, and no held wire may change.
if {[llength $unplaced]} {
    set tries_per_window 1
    set hard $unplaced
    foreach name [dict keys $new_cells] {
        if {$name ni $hard} {
            [$block findInst $name] setPlacementStatus FIRM
        }
    }
    dict for {name entry} $start {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    set failed [catch {detailed_placement} message]
    dict for {name entry} $start {
        [$block findInst $name] setPlacementStatus [lindex $entry 0]
    }
    foreach name [dict keys $new_cells] {
        [$block findInst $name] setPlacementStatus PLACED
    }
    set unplaced [unplaced_cells]
    foreach name $hard {
        if {$name ni $unplaced} {
            puts "feco_place: $name placed at [[$block findInst $name] getLocation] without a free M2 track for every pin"
        }
    }
}

# The held nets whose M2 wiring crosses such a cell are routed again with
# the changed nets, so that the router can reach its pins. They are
# listed, and every other net keeps its wiring.
set freed {}
foreach name [expr {[info exists hard] ? $hard : {}}] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $access_dbu}]
    set x1 [expr {[$box xMax] + $access_dbu}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set index [row_of $y0]} {$index <= [row_of [expr {$y1 - 1}]]} {incr index} {
        if {![dict exists $held_m2 $index]} {
            continue
        }
        foreach held [dict get $held_m2 $index] {
            lassign $held hx0 hy0 hx1 hy1 net
            if {$hx0 < $x1 && $x0 < $hx1 && $hy0 < $y1 && $y0 < $hy1 && $net ni $freed} {
                lappend freed $net
                puts "feco_place: $net routed again for the pins of $name"
            }
        }
    }
}
set out [open $::env(HWS_ROUTE_NETS) w]
foreach name [concat [dict keys $changed] $freed] {
    puts $out $name
}
close $out
puts "feco_place: [expr {[dict size $changed] + [llength $freed]}] nets to route, [llength $freed] of them freed for pin access"

# ======================================================================
# Checks
# ======================================================================
set moved {}
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex $entry 1] || [$inst getPlacementStatus] ne [lindex $entry 0]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    puts "feco_place: start cells moved or changed status: [lrange $moved 0 49]"
    exit 1
}
if {[llength $unplaced]} {
    puts "feco_place: no free site without moving a start cell or held wiring for: $unplaced"
    exit 1
}

# ======================================================================
# Displacement report
# ======================================================================
set out [open $::env(HWS_PLACE_REPORT) w]
puts $out [format "%-48s %-22s %10s %10s %10s %10s %8s" cell master first_x first_y x y moved]
set largest 0.0
dict for {name first} $new_cells {
    set inst [$block findInst $name]
    lassign $first fx fy
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $fx) + abs($y - $fy)) / $dbu}]
    set largest  [expr {max($largest, $distance)}]
    puts $out [format "%-48s %-22s %10.3f %10.3f %10.3f %10.3f %8.3f" $name [[$inst getMaster] getName] \
                   [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
}
close $out
puts [format "feco_place: %d new cells placed, largest displacement %.3f um, %d fillers removed, %d start cells in place, %d sites barred" \
          [dict size $new_cells] $largest $removed [dict size $start] [llength $barred]]

write_db $::env(HWS_PLACED_ODB)
write_def $::env(HWS_PLACED_DEF)
