# ----------------------------------------------------------------------
# scan_reorder.tcl  Chain order by clock leaf after the tree
# ----------------------------------------------------------------------
# Sourced by cts_post.tcl once the tree is built. The chains were stitched
# by location before the tree existed, so every second link joined flops
# of different leaf buffers, and all shift hold misses lay on those links.
# Each chain keeps its flops and its clk_ring part. Its clk_core part is
# cut into runs where a link passes a repair buffer, and each run is put
# in order leaf by leaf, the leaves in the order of their flops' mean
# place along the old chain, with its first net and its last flop kept.
# A synchronizer's first stage stays right ahead of its second stage.

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc first_stage {inst} {
    return [regexp {\.first_stage} [$inst getName]]
}

# Clock port of a register, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

set report_file $::env(REPORTS_DIR)/scan_chains.txt
set report [open $report_file w]
set cross_before 0
set cross_after  0

# New order of one run of flops that a chain joins QN to SI directly. Its
# first SI stays on head_net and its last flop stays last, so the nets
# into and out of the run keep their drivers and loads.
proc reorder_run {head_net flops} {
    upvar cross_before cross_before cross_after cross_after
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr cross_before
        }
    }
    if {[llength $flops] < 3} {
        return $flops
    }

    # Units: single flops, or a first stage with its second stage
    set units {}
    set index 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set inst [lindex $flops $i]
        if {[first_stage $inst] && $i + 1 < [llength $flops]} {
            lappend units [list [list $inst [lindex $flops [expr {$i + 1}]]] $index]
            incr i
            incr index 2
        } else {
            lappend units [list [list $inst] $index]
            incr index
        }
    }

    # Leaves in the order of their mean place along the old chain
    set groups {}
    foreach unit $units {
        lassign $unit members index
        set leaf [[[lindex $members 0] findITerm CLK] getNet]
        dict lappend groups [$leaf getName] $unit
    }
    set ranked {}
    dict for {leaf group} $groups {
        set sum 0.0
        foreach unit $group {
            set sum [expr {$sum + [lindex $unit 1]}]
        }
        lappend ranked [list [expr {$sum / [llength $group]}] $group]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
        foreach unit [lindex $entry 1] {
            lappend order {*}[lindex $unit 0]
        }
    }

    # The last flop (with its first stage) stays last
    set kept [list [lindex $flops end]]
    if {[first_stage [lindex $flops end-1]]} {
        set kept [lrange $flops end-1 end]
    }
    set moved {}
    foreach inst $order {
        if {$inst ni $kept} {
            lappend moved $inst
        }
    }
    set order [concat $moved $kept]
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 941 "scan_reorder: a run lost flops in the new order"
    }

    # Rewire the scan-in pins
    set net $head_net
    set previous ""
    foreach inst $order {
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr cross_after
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        set previous $inst
    }
    return $order
}

# The chains as they were stitched after global placement
set placed [open $::env(REPORTS_DIR)/scan_chains_placed.txt]
set chains {}
while {[gets $placed line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}
close $placed

dict for {chain names} $chains {

    # Runs of clk_core flops that the chain joins QN to SI directly. A run
    # ends at the lockup latch and where the link passes a repair buffer.
    set members {}
    set ring 0
    set core 0
    set run {}
    set head_net ""
    set previous ""
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 944 "scan_reorder: chain $chain member $name is not in the design"
        }
        if {[string match "scan_lockup_*" $name] || [clock_port $inst] eq "clk_ring"} {
            lappend members {*}[lmap flop [reorder_run $head_net $run] {$flop getName}]
            set run {}
            lappend members $name
            if {![string match "scan_lockup_*" $name]} {
                incr ring
            }
            set previous ""
            continue
        }
        incr core
        set si_net [[$inst findITerm SI] getNet]
        if {$previous eq "" || $si_net ne [[$previous findITerm QN] getNet]} {
            lappend members {*}[lmap flop [reorder_run $head_net $run] {$flop getName}]
            set run {}
            set head_net $si_net
        }
        lappend run $inst
        set previous $inst
    }
    lappend members {*}[lmap flop [reorder_run $head_net $run] {$flop getName}]
    if {[llength $members] != [llength $names]} {
        utl::error FLW 940 "scan_reorder: chain $chain has [llength $members] members after the new order, not [llength $names]"
    }
    puts $report "chain $chain $ring clk_ring $core clk_core"
    puts $report "  [join $members "\n  "]"
}
set chain [dict size $chains]
close $report
puts "scan_reorder: $chain chains, links between clk_core leaves $cross_before before, $cross_after after"
if {$chain != 16} {
    utl::error FLW 942 "scan_reorder: found $chain chains, not 16"
}
