# ----------------------------------------------------------------------
# feco_repair.tcl  Design and setup repair of the patch's new nets
# ----------------------------------------------------------------------
# Run in the layout tool from the project root. HWS_ODB is the patched
# database, HWS_NEW_CELLS its new cells and HWS_CHANGED_NETS the nets
# whose pins changed, one name a line. HWS_MODE_SDC names the functional
# mode's files. HWS_REPAIRED_ODB, HWS_REPAIRED_CELLS, HWS_REPAIRED_NETS
# and HWS_REPAIR_LIST name the results.
#
# The cones come from synthesis unbuffered: one gate can drive 77 pins.
# Repair buffers and sizes them at the slow corner before they are
# placed, and may touch only the new cells and the nets listed.

foreach name {HWS_ODB HWS_NEW_CELLS HWS_CHANGED_NETS HWS_MODE_SDC HWS_REPAIRED_ODB HWS_REPAIRED_CELLS
              HWS_REPAIRED_NETS HWS_REPAIR_LIST} {
    if {![info exists ::env($name)]} {
        puts "feco_repair: $name is not set"
        exit 1
    }
}

proc read_names {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            dict set names [string trim $line] 1
        }
    }
    close $file
    return $names
}

# ======================================================================
# Design, parasitics and constraints
# ======================================================================
# The new nets have no wires yet, or their buffers none after a repair,
# so every net is estimated from the placement. The constraint files pick the budgets' reference register
# from the clock arrivals, so the parasitics come first.
source flow/liberty.tcl
hws_read_liberty SS
read_db $::env(HWS_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# After routing, the extracted wires replace the estimates: the changed
# nets detour round the held wiring, which no estimate sees.
if {[info exists ::env(HWS_SPEF)]} {
    read_spef $::env(HWS_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(HWS_MODE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set new_cells [read_names $::env(HWS_NEW_CELLS)]
set changed   [read_names $::env(HWS_CHANGED_NETS)]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ======================================================================
# Repair
# ======================================================================
# Every start cell and every net outside the list is dont_touch, so the
# repair can only buffer and size on the new cones, and locked, so that
# no legalization moves it. The marks are taken off before the database
# is written.
set marked {}
set status {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
    }
}

# A start net that feeds a new cell far from its start driver keeps the
# old loads on its own wire: a buffer beside the driver takes the new
# loads, so that the start paths through the driver see one pin more
# and not the new wire. This is done once, before the first placement.
set isolate_um 10.0
set isolated 0
set dbu [$block getDefUnits]
set after_routing [expr {[info exists ::env(HWS_SPEF)]}]
foreach name [expr {$after_routing ? {} : [dict keys $changed]}] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![dict exists $new_cells [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $isolate_um} {
            lappend far "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $far]} {
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far \
            -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
            -buffer_name feco_isolate_$isolated -net_name feco_isolate_net_$isolated
        dict set changed feco_isolate_net_$isolated 1
        incr isolated
    }
}
if {$isolated} {
    estimate_parasitics -placement
    if {[info exists ::env(HWS_SPEF)]} {
        read_spef $::env(HWS_SPEF)
    }
}
puts "feco_repair: $isolated start nets with far new loads isolated by a buffer at their driver"

puts [format "feco_repair: before, setup WNS %.1f ps" [sta::worst_slack -max]]
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
puts [format "feco_repair: after, setup WNS %.1f ps" [sta::worst_slack -max]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach object $marked {
    $object setDoNotTouch 0
}
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}

# ======================================================================
# Results
# ======================================================================
# HWS_REPAIRED_CELLS lists every new cell, or with HWS_TOUCHED_ONLY set
# only those that the repair added, sized or moved, for a round of
# placement after routing.
set touched_only [expr {[info exists ::env(HWS_TOUCHED_ONLY)] && $::env(HWS_TOUCHED_ONLY)}]
set added {}
set resized {}
set out_cells [open $::env(HWS_REPAIRED_CELLS) w]
set out_list  [open $::env(HWS_REPAIR_LIST) w]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend added $name
        puts $out_cells $name
        puts $out_list "added    $name  $master  repair buffer of a new net"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    } elseif {[dict exists $new_cells $name]} {
        set touched [expr {[dict get $before $name] ne [list $master [$inst getLocation] [$inst getOrient]]}]
        if {$touched || !$touched_only} {
            puts $out_cells $name
        }
        if {[lindex [dict get $before $name] 0] ne $master} {
            lappend resized $name
            puts $out_list "resized  $name  $master  new cell sized by the repair"
        }
    } elseif {[dict get $before $name] ne [list $master [$inst getLocation] [$inst getOrient]]} {
        puts "feco_repair: start cell $name changed from [dict get $before $name] to [list $master [$inst getLocation] [$inst getOrient]]"
        exit 1
    }
}
close $out_cells
set removed {}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        if {![dict exists $new_cells $name]} {
            puts "feco_repair: the repair removed start cell $name"
            exit 1
        }
        lappend removed $name
        puts $out_list "removed  $name  [lindex $entry 0]  new buffer taken out by the repair"
    }
}
close $out_list

set out [open $::env(HWS_REPAIRED_NETS) w]
foreach name [dict keys $changed] {
    if {[$block findNet $name] ne "NULL"} {
        puts $out $name
    }
}
close $out

puts "feco_repair: [llength $added] buffers added, [llength $resized] new cells resized, [llength $removed] new buffers removed"
write_db $::env(HWS_REPAIRED_ODB)
