# ----------------------------------------------------------------------
# cts_post.tcl  SRAMs onto register leaves, timing repair after the tree
# ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/checks.tcl

set block [ord::get_db_block]

# A leaf net is on the free register tree if no clock gate lies between
# it and the clock port.
proc free_leaf {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINVDC|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# ======================================================================
# SRAM clock pins onto the register tree
# ======================================================================
# Each macro takes a copy of the leaf buffer of its nearest register that
# the same port clocks without a gate, fed from that buffer's input. Its
# clock pins (25 fF each) then arrive with the registers and leave the
# leaf's own load as it was.
set registers {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [free_leaf $net]
    }
    if {[dict get $leaves [$net getName]]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $net]
    }
}

set sram_pins {}
foreach entry [split [[odb::dbStringProperty_find $block hws_sram_clock_pins] getValue] ";"] {
    lassign $entry name pin port
    dict lappend sram_pins $name $pin
}
# New cells and nets take plain names, numbered by macro. A name built
# on the macro's flat name (u_x.u_ram_clock) reads back from the netlist
# as a hierarchical one and meets the wrapper's own signals.
set number 0
dict for {name pins} $sram_pins {
    set sram  [$block findInst $name]
    set iterm [$sram findITerm [lindex $pins 0]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e18
    foreach register $registers {
        lassign $register rx ry net
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
            set leaf [$driver getInst]
        }
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] hws_sram_clock_buffer_$number]
    set net    [odb::dbNet_create $block hws_sram_clock_$number]
    incr number
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$sram findITerm $pin] connect $net
    }
    set box  [$sram getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -3 : 3}]
    $buffer setLocation [expr {$x + $side * [$block getDefUnits]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %-20s %-10s on %s from the input of %s, %.1f um away" \
              $name [join $pins /] [$net getName] [$leaf getName] [expr {$distance / [$block getDefUnits]}]]
}
global_connect
detailed_placement

# ======================================================================
# Constraints with the tree built
# ======================================================================
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
hws_read_sdc $::env(HWS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# ======================================================================
# Repair and legalization
# ======================================================================
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

hws_check_constrained
hws_check_supplies
