# ----------------------------------------------------------------------
# hot_spots.tcl  Hot-spot tiles of a routed database's drop report
# ----------------------------------------------------------------------
# Run in the layout tool from the project root, with HWS_ODB set to the
# routed database and HWS_IR_DIR to the folder of VDD.voltage.csv and
# VSS.voltage.csv. HWS_HOT_SPOTS, if set, names the list to write. Exit 0
# means no hot spot, 1 hot spots found, 2 that the report could not be
# judged.

# Supply (V), tile size and bars in percent of the supply (Block
# specification, Section 12). The weak-node bar comes from the 1.0 GHz
# frozen map of run 20: 10% below the lower 99th percentile of its tiles
# (0.797% on VSS), rounded down.
set supply     0.70
set tile_um    10.0
set weak_pct   0.71
set logic_pct  1.6
set clock_pct  1.6

proc give_up {message} {
    puts "FAIL hot_spots  $message"
    exit 2
}

foreach name {HWS_ODB HWS_IR_DIR} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set ir_dir $::env(HWS_IR_DIR)
foreach net {VDD VSS} {
    if {![file readable $ir_dir/$net.voltage.csv]} {
        give_up "no $ir_dir/$net.voltage.csv"
    }
}
if {![file readable $::env(HWS_ODB)]} {
    give_up "no $::env(HWS_ODB)"
}

# ======================================================================
# Core, SRAMs, array and clock cells
# ======================================================================
read_db $::env(HWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $tile_um))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $tile_um))}]

# Occupancy array, from its fence (flow/macro_place.tcl)
set region [$block findRegion occupancy]
if {$region eq "NULL"} {
    give_up "no occupancy fence in $::env(HWS_ODB)"
}
set box   [lindex [$region getBoundaries] 0]
set array [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]

# Clock cells as the clock-drop check counts them: clock gates, and cells
# other than registers that drive a clock net
set srams {}
set clock_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        dict set srams [$inst getName] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        continue
    }
    if {[string match ICG* [$master getName]]} {
        dict set clock_cells [$inst getName] 1
        continue
    }
    if {[$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}
if {![dict size $srams]} {
    give_up "no SRAM in $::env(HWS_ODB)"
}
if {![dict size $clock_cells]} {
    give_up "no clock buffer or clock gate in $::env(HWS_ODB)"
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ======================================================================
# Worst drop per tile and rail
# ======================================================================
# worst:  tile -> net -> {drop instance}, over every node
# weak:   tile -> net -> {drop instance}, over SRAM and array nodes
# clocks: net -> instance -> drop
set worst  {}
set weak   {}
set clocks {}
set sram_seen {}
foreach net {VDD VSS} {
    set file [open $ir_dir/$net.voltage.csv]
    set header [split [string tolower [gets $file]] ,]
    set indexes {}
    foreach key {instance {x location} {y location} voltage} {
        set index [lsearch -regexp $header "^\\s*$key\\s*\$"]
        if {$index < 0} {
            close $file
            give_up "header of $ir_dir/$net.voltage.csv not understood: [join $header ,]"
        }
        lappend indexes $index
    }
    lassign $indexes name_column x_column y_column volts_column

    set line_number 1
    set nodes 0
    while {[gets $file line] >= 0} {
        incr line_number
        set fields [split $line ,]
        set name  [string trim [lindex $fields $name_column]]
        set x     [string trim [lindex $fields $x_column]]
        set y     [string trim [lindex $fields $y_column]]
        set volts [string trim [lindex $fields $volts_column]]
        if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
            close $file
            give_up "line $line_number of $ir_dir/$net.voltage.csv not understood: $line"
        }
        incr nodes
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set column [expr {min(max(int(floor(($x - $core_x0) / $tile_um)), 0), $columns - 1)}]
        set row    [expr {min(max(int(floor(($y - $core_y0) / $tile_um)), 0), $rows - 1)}]
        set tile   "$column,$row"

        if {![dict exists $worst $tile $net] || $drop > [lindex [dict get $worst $tile $net] 0]} {
            dict set worst $tile $net [list $drop $name]
        }

        # Nodes of an SRAM, over its footprint, or in the array
        set in_weak [dict exists $srams $name]
        if {$in_weak} {
            dict set sram_seen $net $name 1
        } elseif {[inside $x $y $array]} {
            set in_weak 1
        } else {
            dict for {sram box} $srams {
                if {[inside $x $y $box]} {
                    set in_weak 1
                    break
                }
            }
        }
        if {$in_weak && (![dict exists $weak $tile $net] || $drop > [lindex [dict get $weak $tile $net] 0])} {
            dict set weak $tile $net [list $drop $name]
        }

        if {[dict exists $clock_cells $name]
            && (![dict exists $clocks $net $name] || $drop > [dict get $clocks $net $name])} {
            dict set clocks $net $name $drop
        }
    }
    close $file

    if {!$nodes} {
        give_up "no node in $ir_dir/$net.voltage.csv"
    }
    set missing [expr {[dict size $srams] - ([dict exists $sram_seen $net] ? [dict size [dict get $sram_seen $net]] : 0)}]
    if {$missing} {
        give_up "$missing of [dict size $srams] SRAMs have no $net voltage in $ir_dir"
    }
    set missing [expr {[dict size $clock_cells] - ([dict exists $clocks $net] ? [dict size [dict get $clocks $net]] : 0)}]
    if {$missing} {
        give_up "$missing of [dict size $clock_cells] clock cells have no $net voltage in $ir_dir"
    }
}

# ======================================================================
# Map statistics
# ======================================================================
proc pct {drop} {
    return [expr {100.0 * $drop / $::supply}]
}

foreach net {VDD VSS} {
    set drops {}
    dict for {tile rails} $worst {
        if {[dict exists $rails $net]} {
            lappend drops [lindex [dict get $rails $net] 0]
        }
    }
    set drops [lsort -real $drops]
    set count [llength $drops]
    set p99 [lindex $drops [expr {min($count - 1, int(0.99 * $count))}]]
    set median [lindex $drops [expr {$count / 2}]]
    set sram_drops {}
    dict for {sram box} $srams {
        set drop 0.0
        dict for {tile rails} $weak {
            if {[dict exists $rails $net] && [lindex [dict get $rails $net] 1] eq $sram} {
                set drop [expr {max($drop, [lindex [dict get $rails $net] 0])}]
            }
        }
        lappend sram_drops [format "%s %.3f%%" $sram [pct $drop]]
    }
    set array_worst 0.0
    dict for {tile rails} $weak {
        if {[dict exists $rails $net] && ![dict exists $srams [lindex [dict get $rails $net] 1]]} {
            set array_worst [expr {max($array_worst, [lindex [dict get $rails $net] 0])}]
        }
    }
    set clock_worst {0.0 ""}
    dict for {name drop} [dict get $clocks $net] {
        if {$drop > [lindex $clock_worst 0]} {
            set clock_worst [list $drop $name]
        }
    }
    puts [format "%s  tiles %d, worst %.3f%%, 99th percentile %.3f%%, median %.3f%%; array nodes worst %.3f%%; clock cells worst %.3f%% (%s)" \
              $net $count [pct [lindex $drops end]] [pct $p99] [pct $median] [pct $array_worst] \
              [pct [lindex $clock_worst 0]] [lindex $clock_worst 1]]
    puts "$net  SRAM nodes: [join $sram_drops {, }]"
}

# ======================================================================
# Hot spots
# ======================================================================
# A tile is hot on a rail where a node of an SRAM, over an SRAM or in the
# array drops more than weak_pct, where any node drops more than
# logic_pct, or where a clock cell drops more than clock_pct.
set hot {}
dict for {tile rails} $worst {
    foreach net {VDD VSS} {
        if {[dict exists $weak $tile $net]} {
            lassign [dict get $weak $tile $net] drop name
            if {[pct $drop] > $weak_pct} {
                dict lappend hot $tile [format "%s %s %.3f%% over %.2f%%" $name $net [pct $drop] $weak_pct]
            }
        }
        if {[dict exists $rails $net]} {
            lassign [dict get $rails $net] drop name
            if {[pct $drop] > $logic_pct} {
                dict lappend hot $tile [format "%s %s %.3f%% over %.2f%%" $name $net [pct $drop] $logic_pct]
            }
        }
    }
}
foreach net {VDD VSS} {
    dict for {name drop} [dict get $clocks $net] {
        if {[pct $drop] <= $clock_pct} {
            continue
        }
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
        set tile [format "%d,%d" [expr {min(int(floor(($x - $core_x0) / $tile_um)), $columns - 1)}] \
                                 [expr {min(int(floor(($y - $core_y0) / $tile_um)), $rows - 1)}]]
        dict lappend hot $tile [format "clock cell %s %s %.3f%% over %.2f%%" $name $net [pct $drop] $clock_pct]
    }
}

# ======================================================================
# List and verdict
# ======================================================================
proc tile_drop {tile net} {
    if {[dict exists $::worst $tile $net]} {
        return [format "%.3f" [pct [lindex [dict get $::worst $tile $net] 0]]]
    }
    return "-"
}

set lines {}
foreach tile [lsort -dictionary [dict keys $hot]] {
    lassign [split $tile ,] column row
    set x0 [expr {$core_x0 + $column * $tile_um}]
    set y0 [expr {$core_y0 + $row * $tile_um}]
    set x1 [expr {min($x0 + $tile_um, $core_x1)}]
    set y1 [expr {min($y0 + $tile_um, $core_y1)}]
    lappend lines [format "%-6s %8.3f %8.3f %8.3f %8.3f  %6s %6s  %s" $tile $x0 $y0 $x1 $y1 \
                       [tile_drop $tile VDD] [tile_drop $tile VSS] [join [dict get $hot $tile] "; "]]
}
foreach line $lines {
    puts "hot   $line"
}

if {[info exists ::env(HWS_HOT_SPOTS)]} {
    set file [open $::env(HWS_HOT_SPOTS) w]
    puts $file "# Hot-spot tiles of $ir_dir on [file tail $::env(HWS_ODB)]"
    puts $file [format "# %.0f um tiles from the core's lower left corner; SRAM and array nodes above %.2f%%, any node above %.2f%%, clock cells above %.2f%% of %.2f V" \
                    $tile_um $weak_pct $logic_pct $clock_pct $supply]
    puts $file [format "# %-4s %8s %8s %8s %8s  %6s %6s  %s" tile x0 y0 x1 y1 VDD% VSS% cause]
    foreach line $lines {
        puts $file $line
    }
    close $file
}

if {[llength $lines]} {
    puts "FAIL hot_spots  [llength $lines] hot-spot tiles in $ir_dir"
    exit 1
}
puts "PASS hot_spots  no hot spot in $ir_dir"
exit 0
