# ----------------------------------------------------------------------
# hold_breakdown.tcl  Which endpoints asked for the hold buffers
# ----------------------------------------------------------------------
# Run in the layout tool from the project root:
#   HWS_ODB=...odb HWS_OUT=file [HWS_CORNER=ff|ss HWS_SCAN_EN=0|1] tool -exit this
#
# Without HWS_CORNER it counts the hold buffers of the database by the
# class of the endpoints that they feed (SRAM input, scan-in pin of a
# chain neighbour, functional D pin, latch, clock gate, output port).
# A buffer that feeds more than one class counts as "mixed".
#
# With HWS_CORNER it takes every hold buffer out again and lists, by the
# same classes, the endpoints whose hold slack is below the flow's margin
# at that corner, with scan_en held at HWS_SCAN_EN (0: functional paths,
# 1: shift paths). Each corner runs in a session of its own.

source flow/liberty.tcl

set out_file $::env(HWS_OUT)
read_db $::env(HWS_ODB)
set block [ord::get_db_block]

proc endpoint_class {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    set name   [$master getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        if {$pin eq "SI"} { return scan_in }
        if {$pin eq "SE"} { return scan_enable }
        if {$pin eq "D"} { return data }
        return register_other
    }
    if {[string match DLL* $name] || [string match DHL* $name]} {
        return latch
    }
    if {[string match ICG* $name]} {
        return clock_gate
    }
    return ""
}

# Endpoint classes reached from a net, through hold buffers and up to a
# few combinational gates
proc net_classes {net depth} {
    set classes {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set classes output_port 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set class [endpoint_class $iterm]
        if {$class ne ""} {
            dict set classes $class 1
            continue
        }
        if {$depth <= 0} {
            dict set classes unresolved 1
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                foreach c [dict keys [net_classes [$out getNet] [expr {$depth - 1}]]] {
                    dict set classes $c 1
                }
            }
        }
    }
    return $classes
}

set hold_insts {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_insts $inst
    }
}

set fh [open $out_file w]

# ======================================================================
# Buffers by endpoint class
# ======================================================================
if {![info exists ::env(HWS_CORNER)]} {
    set counts {}
    set masters {}
    foreach inst $hold_insts {
        set net [[$inst findITerm Y] getNet]
        set classes [dict keys [net_classes $net 4]]
        set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
        dict incr counts $key
        dict incr masters [[$inst getMaster] getName]
    }
    puts $fh "hold_buffers [llength $hold_insts]"
    dict for {key n} $counts {
        puts $fh "class $key $n"
    }
    dict for {key n} $masters {
        puts $fh "master $key $n"
    }
    close $fh
    exit 0
}

# ======================================================================
# Hold misses without the buffers, at one corner and one scan_en value
# ======================================================================
set corner [string toupper $::env(HWS_CORNER)]
hws_read_liberty $corner
if {[llength $hold_insts] == 0} {
    puts "hold_breakdown: no hold buffer in the database"
    exit 1
}
set names {}
foreach inst $hold_insts {
    lappend names [$inst getName]
}
remove_buffers {*}$names

set ::clock_tree_built 1
source flow/checks.tcl
hws_read_sdc constraints/jinju_hws_flow.sdc
set_case_analysis $::env(HWS_SCAN_EN) [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
estimate_parasitics -placement

set margin 10.0
set counts {}
set worst {}
set buckets {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        set class output_port
    } else {
        set class [endpoint_class $iterm]
        if {$class eq ""} {
            set class other
        }
    }
    dict incr counts $class
    set bucket below_-20
    foreach edge {-20 -10 0 2 4 6 8} next {-10 0 2 4 6 8 10} {
        if {$slack >= $edge && $slack < $next} {
            set bucket ${edge}_to_$next
        }
    }
    dict incr buckets "$class $bucket"
    if {![info exists sample($class)]} {
        set sample($class) [get_full_name $pin]
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
}
puts $fh "corner $corner scan_en $::env(HWS_SCAN_EN) removed [llength $names] margin_ps $margin"
dict for {class n} $counts {
    puts $fh [format "misses %s %d worst_ps %.1f" $class $n [dict get $worst $class]]
}
dict for {key n} $buckets {
    puts $fh "slack $key $n"
}
close $fh
# One path of each class, for the log
foreach class [array names sample] {
    puts "hold_breakdown: sample $class"
    report_checks -path_delay min -through [get_pins $sample($class)] -format full_clock_expanded -fields {cap slew}
}
