# ----------------------------------------------------------------------
# scan_stitch.tcl  Stitch 16 scan chains by location
# ----------------------------------------------------------------------
# Runs after the first global placement. The scan flops are sorted by y
# and cut into 16 bands whose sizes differ by one at most. Each chain
# runs east along the lower half of its band and back west along the
# upper half, so that it starts and ends near the scan pins on the west
# edge. A chain takes its clk_ring flops first, then a lockup latch on
# clk_ring, then its clk_core flops. A synchronizer's first stage feeds
# its second stage directly, and no chain ends on a first stage.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 16

# ======================================================================
# Netlist tracing
# ======================================================================
# Port that a clock net comes from, through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Register that drives a net, through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock root of a register or SRAM, empty if it has no clock pin
proc register_clock {inst} {
    foreach pin {CLK clk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [clock_root [$iterm getNet]]
        }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ======================================================================
# Scan flops and their clocks
# ======================================================================
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [register_clock $inst]
    lassign [center $inst] x y
    lappend flops [list $inst $x $y $root]
}
set count [llength $flops]
puts "scan_stitch: $count scan flops"

# ======================================================================
# Bands and order
# ======================================================================
set flops [lsort -integer -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $count) / $chains}]
    set last  [expr {(($chain + 1) * $count) / $chains - 1}]
    set band  [lsort -integer -index 2 [lrange $flops $first $last]]
    set half  [expr {[llength $band] / 2}]
    set path  [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set ring  {}
    set core  {}
    foreach flop $path {
        if {[lindex $flop 3] eq "clk_ring"} {
            lappend ring $flop
        } else {
            lappend core $flop
        }
    }
    lappend orders [list $ring $core]
}

# ======================================================================
# Synchronizers
# ======================================================================
# The first stage of a synchronizer may feed only its second stage, so
# the chain runs from the first stage straight into the second. Where the
# bands part them, the first stage trades places with the flop ahead of
# its second stage, which has the same clock; chain lengths stay as they
# are.
proc chain_place {orders name} {
    foreach chain [lsort -integer [dict keys $orders]] {
        foreach domain {0 1} {
            set index [lsearch -exact [lmap flop [lindex [dict get $orders $chain] $domain] {
                [lindex $flop 0] getName}] $name]
            if {$index >= 0} {
                return [list $chain $domain $index]
            }
        }
    }
    return ""
}

proc chain_swap {orders a b} {
    lassign $a chain_a domain_a index_a
    lassign $b chain_b domain_b index_b
    set flop_a [lindex [dict get $orders $chain_a] $domain_a $index_a]
    set flop_b [lindex [dict get $orders $chain_b] $domain_b $index_b]
    set entry [dict get $orders $chain_a]
    lset entry $domain_a $index_a $flop_b
    dict set orders $chain_a $entry
    set entry [dict get $orders $chain_b]
    lset entry $domain_b $index_b $flop_a
    dict set orders $chain_b $entry
    return $orders
}

set order_dict {}
for {set chain 0} {$chain < $chains} {incr chain} {
    dict set order_dict $chain [lindex $orders $chain]
}
set pairs {}
foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {![regexp {^(.*)\.first_stage} $name -> prefix]} {
        continue
    }
    foreach other $flops {
        if {[string match "$prefix.second_stage*" [[lindex $other 0] getName]]} {
            lappend pairs [list $name [[lindex $other 0] getName]]
        }
    }
}
foreach pair $pairs {
    lassign $pair first second
    set at_first  [chain_place $order_dict $first]
    set at_second [chain_place $order_dict $second]
    lassign $at_first  chain_f domain_f index_f
    lassign $at_second chain_s domain_s index_s
    if {$chain_f == $chain_s && $domain_f == $domain_s && $index_s == $index_f + 1} {
        continue
    }
    set length_f [llength [lindex [dict get $order_dict $chain_f] $domain_f]]
    if {$index_s > 0} {
        set order_dict [chain_swap $order_dict $at_first [list $chain_s $domain_s [expr {$index_s - 1}]]]
    } elseif {$index_f + 1 < $length_f} {
        set order_dict [chain_swap $order_dict $at_second [list $chain_f $domain_f [expr {$index_f + 1}]]]
    } else {
        # second stage at the head of its part and first stage at the tail
        # of its own: the second stage steps back one place first
        set order_dict [chain_swap $order_dict $at_second [list $chain_s $domain_s 1]]
        set order_dict [chain_swap $order_dict [chain_place $order_dict $first] [list $chain_s $domain_s 0]]
    }
}
foreach pair $pairs {
    lassign $pair first second
    lassign [chain_place $order_dict $first]  chain_f domain_f index_f
    lassign [chain_place $order_dict $second] chain_s domain_s index_s
    if {$chain_f != $chain_s || $domain_f != $domain_s || $index_s != $index_f + 1} {
        utl::error FLW 930 "scan_stitch: $first could not be placed right ahead of $second"
    }
    puts "scan_stitch: chain $chain_f runs $first into $second"
}
set orders [lmap chain [lsort -integer [dict keys $order_dict]] {dict get $order_dict $chain}]

# ======================================================================
# Stitch
# ======================================================================
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set placed_report [open $::env(REPORTS_DIR)/scan_chains_placed.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $orders $chain] ring core

    # No chain ends on a synchronizer's first stage: swap the last two.
    set tail [lindex $core end 0]
    set source [driving_register [[$tail findITerm D] getNet]]
    if {$source ne "" && [register_clock $source] ni [list "" [lindex $core end 3]]} {
        set core [lreplace $core end-1 end [lindex $core end] [lindex $core end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set members {}
    foreach flop [concat $ring [list latch] $core] {
        if {$flop eq "latch"} {
            if {![llength $ring]} {
                continue
            }
            set last_ring [lindex $ring end 0]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            lassign [center $last_ring] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set net [net_of [$latch findITerm Q] "scan_lockup_${chain}_q"]
            lappend members [$latch getName]
            continue
        }
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName]_qn"]
        lappend members [$inst getName]
    }

    # scan_out leaves its tie cell for the chain's last QN.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    foreach channel [list $report $placed_report] {
        puts $channel "chain $chain [llength $ring] clk_ring [llength $core] clk_core"
        puts $channel "  [join $members "\n  "]"
    }
    puts [format "scan_stitch: chain %2d  %4d flops (%d on clk_ring)" \
              $chain [expr {[llength $ring] + [llength $core]}] [llength $ring]]
}
close $report
close $placed_report

# The lockup latches need their supply pins on the grid.
global_connect
