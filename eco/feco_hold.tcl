# ----------------------------------------------------------------------
# feco_hold.tcl  Hold check and repair of the routed ECO
# ----------------------------------------------------------------------
# Run in the layout tool from the project root, one mode at one corner a
# session, as for the timing views. HWS_ODB, HWS_SPEF, HWS_CORNER and
# HWS_MODE_SDC are those of flow/views_timing.tcl, and HWS_MODE names the
# mode. HWS_HOLD_STEP is check or repair.
#
# check writes every endpoint that misses hold to HWS_ENDPOINTS, one
# "mode corner pin slack" a line, and an empty file when none does.
# repair mends the endpoints of HWS_ENDPOINTS only and writes
# HWS_REPAIRED_ODB, with the cells it added in HWS_NEW_CELLS and the
# nets whose pins changed in HWS_CHANGED_NETS, for legalization and
# routing by the ECO's placement and routing stages.

# Delay cell and rounds for the endpoints that the repair leaves
set delay_cell    HB1xp67_ASAP7_75t_L
set delay_rounds  4

foreach name {HWS_ODB HWS_SPEF HWS_CORNER HWS_MODE_SDC HWS_MODE HWS_HOLD_STEP HWS_ENDPOINTS} {
    if {![info exists ::env($name)]} {
        puts "feco_hold: $name is not set"
        exit 1
    }
}

source flow/liberty.tcl
hws_read_mode [string toupper $::env(HWS_CORNER)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set mode_corner "$::env(HWS_MODE) $::env(HWS_CORNER)"

proc failing_endpoints {} {
    set out {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        lappend out [list [get_full_name $pin] [get_property $path slack] $pin]
    }
    return $out
}

# ======================================================================
# Check
# ======================================================================
if {$::env(HWS_HOLD_STEP) eq "check"} {
    set failing [failing_endpoints]
    set out [open $::env(HWS_ENDPOINTS) w]
    foreach entry $failing {
        lassign $entry pin slack
        puts $out [format "%s %s %.1f" $mode_corner $pin $slack]
    }
    close $out
    puts [format "feco_hold: %s  hold WNS %.1f ps, %d endpoints fail, setup WNS %.1f ps" $mode_corner \
              [sta::worst_slack -min] [llength $failing] [sta::worst_slack -max]]
    exit 0
}

foreach name {HWS_REPAIRED_ODB HWS_NEW_CELLS HWS_CHANGED_NETS} {
    if {![info exists ::env($name)]} {
        puts "feco_hold: $name is not set"
        exit 1
    }
}

# ======================================================================
# Repair
# ======================================================================
set targets {}
set file [open $::env(HWS_ENDPOINTS)]
while {[gets $file line] >= 0} {
    if {[llength $line] == 4 && [lrange $line 0 1] eq $mode_corner} {
        lappend targets [lindex $line 2]
    }
}
close $file

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Size and extent of every net's wire, to find wiring that the repair
# touched beyond the nets whose pins it changed
proc wire_marks {} {
    set marks {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set marks [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $marks
}
set wires_before [wire_marks]

# Every start cell, and every net but those of the listed endpoints, is
# dont_touch during the repair, so that it can only add cells at those
# endpoints. With the cells alone marked, the repair dropped the detailed
# wires of about a hundred nets near the endpoints. The marks are taken
# off again before the database is written.
set marked {}
if {[llength $targets]} {
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    }
    set target_nets {}
    foreach entry [failing_endpoints] {
        if {[lindex $entry 0] in $targets} {
            set net [[sta::sta_to_db_pin [lindex $entry 2]] getNet]
            dict set target_nets [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $target_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend marked $net
        }
    }
    repair_timing -hold -hold_margin 0

    set index 0
    for {set round 0} {$round < $delay_rounds} {incr round} {
        set left {}
        foreach entry [failing_endpoints] {
            if {[lindex $entry 0] in $targets} {
                lappend left $entry
            }
        }
        if {![llength $left]} {
            break
        }
        puts "feco_hold: round $round, [llength $left] endpoints left after repair: [lmap entry $left {lindex $entry 0}]"
        foreach entry $left {
            set iterm [sta::sta_to_db_pin [lindex $entry 2]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                puts "feco_hold: [lindex $entry 0] is a port, left to the repair"
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set dbu [$block getDefUnits]
            insert_buffer -buffer_cell $delay_cell -load_pins [list [lindex $entry 2]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name feco_hold_$index -net_name feco_hold_net_$index
            incr index
        }
    }
}

# ======================================================================
# Results
# ======================================================================
foreach object $marked {
    $object setDoNotTouch 0
}

set new_cells {}
set changed {}
set disturbed {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend disturbed [$inst getName]
        }
        continue
    }
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
set removed [expr {[dict size $before] + [llength $new_cells] - [llength [$block getInsts]]}]

set wires_after [wire_marks]
set rewired {}
dict for {name mark} $wires_before {
    if {![dict exists $changed $name] && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $mark)} {
        lappend rewired $name
    }
}

set left 0
foreach entry [failing_endpoints] {
    if {[lindex $entry 0] in $targets} {
        incr left
    }
}
puts [format "feco_hold: %s  %d endpoints repaired with %d cells on %d nets, %d left by the estimate" \
          $mode_corner [llength $targets] [llength $new_cells] [dict size $changed] $left]

set out [open $::env(HWS_NEW_CELLS) w]
puts -nonewline $out [join [lmap name $new_cells {string cat $name \n}] ""]
close $out
set out [open $::env(HWS_CHANGED_NETS) w]
puts -nonewline $out [join [lmap name [dict keys $changed] {string cat $name \n}] ""]
close $out

if {$removed || [llength $disturbed] || [llength $rewired]} {
    puts "feco_hold: the repair removed $removed cells, moved or resized [llength $disturbed]\
          and changed the wiring of [llength $rewired] other nets: [lrange [concat $disturbed $rewired] 0 19]"
    exit 1
}
write_db $::env(HWS_REPAIRED_ODB)
