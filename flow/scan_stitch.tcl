# ----------------------------------------------------------------------
# scan_stitch.tcl  Stitch 16 scan chains by location
# ----------------------------------------------------------------------
# Runs after the first global placement. The scan flops are sorted by y
# and cut into 16 bands whose sizes differ by one at most. Each chain
# runs east along the lower half of its band and back west along the
# upper half, so that it starts and ends near the scan pins on the west
# edge. A chain takes its clk_ring flops first, then a lockup latch on
# clk_ring, then its clk_core flops. No chain ends on the first stage of
# a synchronizer.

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
# Stitch
# ======================================================================
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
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

    puts $report "chain $chain [llength $ring] clk_ring [llength $core] clk_core"
    puts $report "  [join $members "\n  "]"
    puts [format "scan_stitch: chain %2d  %4d flops (%d on clk_ring)" \
              $chain [expr {[llength $ring] + [llength $core]}] [llength $ring]]
}
close $report

# The lockup latches need their supply pins on the grid.
global_connect
