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

# Net that feeds a clock buffer, a given number of tree levels above it.
# The walk stops below a clock gate, the trunk buffer or the port.
proc tree_net_above {buffer levels} {
    set net [[$buffer findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver getName] eq "clk_core_trunk" ||
            ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# ======================================================================
# SRAM clock pins onto the register tree
# ======================================================================
# Each macro takes a copy of the leaf buffer of its nearest register that
# the same port clocks without a gate. The macros need 50 ps of hold on
# every input, where a register needs about 10, so the copy is fed
# HWS_SRAM_CLOCK_LEVELS levels above the leaf's output and clocks the
# macro one tree stage less deep for each level beyond the first. The
# paths into the macros have over 80 ps of setup slack to give.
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
    [$buffer findITerm A] connect [tree_net_above $leaf $::env(HWS_SRAM_CLOCK_LEVELS)]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$sram findITerm $pin] connect $net
    }
    # Beside the pin for now. The buffer goes to a strap feed with the
    # other clock cells once the tree is complete.
    set box  [$sram getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -3 : 3}]
    $buffer setLocation [expr {$x + $side * [$block getDefUnits]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %-20s %-10s on %s from %s, %d levels above %s, %.1f um away" \
              $name [join $pins /] [$net getName] [[[$buffer findITerm A] getNet] getName] \
              $::env(HWS_SRAM_CLOCK_LEVELS) [$leaf getName] [expr {$distance / [$block getDefUnits]}]]
}
global_connect
detailed_placement

# ======================================================================
# Scan chains by clock leaf
# ======================================================================
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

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
# clk_ring latency
# ======================================================================
# In shift mode the tester clocks both pins on the same edges, and the
# small clk_ring tree arrives over 100 ps before clk_core. Every ring
# register that feeds a core register would need that much hold padding.
# A chain of buffers at the clk_ring root brings its mean arrival to
# within HWS_RING_LATENCY_GAP ps below that of clk_core instead.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 930 "cts_post: no register clock pin of $clock has an arrival"
    }
    return [expr {$sum / $count}]
}

set ring_net [[$block findBTerm clk_ring] getNet]
set ring_pin [lindex [[$block findBTerm clk_ring] getBPins] 0]
set ring_box [lindex [$ring_pin getBoxes] 0]
set ring_x [expr {double([$ring_box xMax]) / [$block getDefUnits] + 3.0}]
set ring_y [expr {double([$ring_box yMin] + [$ring_box yMax]) / 2 / [$block getDefUnits]}]
set core_mean [mean_arrival clk_core]
set ring_mean [mean_arrival clk_ring]
set stages 0
while {$ring_mean < $core_mean - $::env(HWS_RING_LATENCY_GAP) && $stages < 24} {
    set stage [insert_buffer -net [$ring_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
                   -location [list $ring_x $ring_y] -buffer_name clk_ring_delay -net_name clk_ring_delay]
    set_dont_touch $stage
    incr stages
    estimate_parasitics -placement
    set ring_mean [mean_arrival clk_ring]
}
puts [format "cts_post: clk_ring root takes %d buffers, mean arrival %.1f ps against %.1f ps of clk_core" \
          $stages $ring_mean $core_mean]

# ======================================================================
# Outlying registers onto leaves near the mean
# ======================================================================
# The tree builder feeds some registers from shallow leaves, up to 40 ps
# ahead of the mean arrival, and port budgets count from that mean. No
# delay cell may follow the tree, so in each of HWS_LEAF_PASSES passes a
# register on the free tree that arrives more than HWS_PORT_LEAF_LIMIT
# ps (port registers) or HWS_CORE_LEAF_LIMIT ps (the rest) from the mean
# moves to the free leaf within HWS_PORT_LEAF_REACH or
# HWS_CORE_LEAF_REACH um whose registers arrive nearest the mean, if
# nearer than its own leaf's. A leaf takes at most HWS_LEAF_TAKE
# registers a pass and never drives more than 32 pins, so that the
# added load does not move its own arrival far. No cell is added.
proc pin_arrival {iterm} {
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    expr {[string is double -strict $arrival] ? $arrival : ""}
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[string match SDFH* [$master getName]] ||
          ([string match DFF* [$master getName]] && [string match u_*_edge_reset.* [$inst getName]])}
}

proc register_mean {net} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} {
            continue
        }
        set arrival [pin_arrival $iterm]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : ""}
}

# Free leaves with their place and mean arrival
proc free_leaves {block leaves} {
    set ::leaf_nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {![dict exists $leaves [$net getName]] || ![dict get $leaves [$net getName]]} {
            continue
        }
        set mean [register_mean $net]
        if {$mean ne ""} {
            lassign [$inst getLocation] x y
            dict set ::leaf_nets [$net getName] [list $net $x $y $mean]
        }
    }
}

proc move_to_leaf {inst limit reach} {
    set iterm [$inst findITerm CLK]
    set arrival [pin_arrival $iterm]
    set own [[$iterm getNet] getName]
    if {$arrival eq "" || abs($arrival - $::core_mean) <= $limit || ![dict exists $::leaf_nets $own]} {
        return 0
    }
    lassign [$inst getLocation] x y
    set offset [expr {$arrival - $::core_mean}]
    set best ""
    dict for {leaf entry} $::leaf_nets {
        lassign $entry net lx ly mean
        if {abs($lx - $x) + abs($ly - $y) > $reach || [llength [$net getITerms]] > 32
            || ([dict exists $::leaf_taken $leaf] && [dict get $::leaf_taken $leaf] >= $::env(HWS_LEAF_TAKE))} {
            continue
        }
        if {abs($mean - $::core_mean) < abs($offset)} {
            set offset [expr {$mean - $::core_mean}]
            set best $net
        }
    }
    if {$best eq ""} {
        return 0
    }
    $iterm disconnect
    $iterm connect $best
    dict incr ::leaf_taken [$best getName]
    return 1
}

set port_patterns {db_* m_axi_* disp_* cmpl_* bist_done bist_fail}
set inputs  [get_ports -quiet -filter "direction == input"  $port_patterns]
set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [is_register $inst]} {
        dict set port_registers [$inst getName] $inst
    }
}

set dbu [$block getDefUnits]
set port_reach [expr {$::env(HWS_PORT_LEAF_REACH) * $dbu}]
set core_reach [expr {$::env(HWS_CORE_LEAF_REACH) * $dbu}]
for {set pass 1} {$pass <= $::env(HWS_LEAF_PASSES)} {incr pass} {
    set ::core_mean [mean_arrival clk_core]
    free_leaves $block $leaves
    set ::leaf_taken {}
    set ports 0
    set others 0
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        if {[dict exists $port_registers [$inst getName]]} {
            incr ports [move_to_leaf $inst $::env(HWS_PORT_LEAF_LIMIT) $port_reach]
        } else {
            incr others [move_to_leaf $inst $::env(HWS_CORE_LEAF_LIMIT) $core_reach]
        }
    }
    estimate_parasitics -placement
    puts [format "cts_post: pass %d moved %d port and %d other registers to leaves nearer the mean arrival of %.1f ps" \
              $pass $ports $others $::core_mean]
}

# ======================================================================
# Clock cells at strap feeds
# ======================================================================
# The site search assumes a legal placement, and the clk_ring delay
# chain was inserted without legalization.
detailed_placement
source $::env(PROJECT_ROOT)/flow/clock_cell_place.tcl
estimate_parasitics -placement

# ======================================================================
# Early leaves and clock gates
# ======================================================================
# The tree builder hangs some clock gates of two or three registers, and
# a few leaves, straight off its third level, so that their registers
# arrive up to 55 ps ahead of the mean. In each of HWS_EARLY_PASSES
# passes, every leaf buffer or clock gate whose clk_core registers arrive
# more than HWS_EARLY_LIMIT ps ahead of the mean, or whose earliest port
# register arrives more than HWS_PORT_EARLY_LIMIT ps ahead of it, gets a
# clock buffer of its own in front of it, which then goes to a strap feed
# like the other clock cells. The passes follow the move to the feeds,
# which can add 7 ps to the spread.
proc port_register_first {net} {
    set first ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![dict exists $::port_registers [[$iterm getInst] getName]]} {
            continue
        }
        set arrival [pin_arrival $iterm]
        if {$arrival ne "" && ($first eq "" || $arrival < $first)} {
            set first $arrival
        }
    }
    return $first
}

set ::port_registers $port_registers
for {set pass 1} {$pass <= $::env(HWS_EARLY_PASSES)} {incr pass} {
    set ::core_mean [mean_arrival clk_core]
    set early {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
            set output GCLK
        } elseif {[string match BUF* $master]} {
            set input A
            set output Y
        } else {
            continue
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set mean  [register_mean $net]
        set first [port_register_first $net]
        if {($mean ne "" && $mean < $::core_mean - $::env(HWS_EARLY_LIMIT))
            || ($first ne "" && $first < $::core_mean - $::env(HWS_PORT_EARLY_LIMIT))} {
            lappend early [list $inst $input]
        }
    }
    foreach entry $early {
        lassign $entry inst input
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$input] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name clk_core_early -net_name clk_core_early]
        set buffer [$block findInst [get_full_name $buffer]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
    detailed_placement
    source $::env(PROJECT_ROOT)/flow/clock_cell_place.tcl
    estimate_parasitics -placement
    puts [format "cts_post: pass %d put a clock buffer in front of %d early leaves and gates, mean arrival %.1f ps" \
              $pass [llength $early] $::core_mean]
}

# ======================================================================
# Repair and legalization
# ======================================================================
repair_timing_helper
detailed_placement

# Legalization can take back part of the hold that repair gave. While the
# clock cells are still fixed, one more hold round closes a path that
# fell below the floor.
estimate_parasitics -placement
if {[worst_slack -min] < $::env(HWS_HOLD_FLOOR)} {
    puts [format "cts_post: hold %.2f ps after legalization, one more hold round" [worst_slack -min]]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
}

# Clock cells free again, each still in reach of its feeds
set unfed {}
foreach inst [::clock_feed::cells $block] {
    $inst setPlacementStatus PLACED
    if {![::clock_feed::fed $inst]} {
        lappend unfed [$inst getName]
    }
}
if {[llength $unfed]} {
    utl::error FLW 952 "cts_post: [llength $unfed] clock cells out of reach of a strap pair: [lrange $unfed 0 9]"
}
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ======================================================================
# Hold buffers by unit
# ======================================================================
# A hold buffer counts with the unit of the cell that it pads, found
# through the chain of hold buffers behind it.
proc padded_unit {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
                if {![regexp {^hold[0-9]+$} [$next getName]]} {
                    break
                }
            }
        }
        if {$next eq ""} {
            return none
        }
        if {![regexp {^hold[0-9]+$} [$next getName]]} {
            set name [$next getName]
            set dot [string first . $name]
            return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
        }
        set inst $next
    }
    return none
}
set hold_units {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict incr hold_units [padded_unit $inst]
    }
}
set channel [open $::env(REPORTS_DIR)/4_cts_hold_buffers.txt w]
set total 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $hold_units] {
    puts $channel [format "%-16s %6d" $unit $count]
    incr total $count
}
puts $channel [format "%-16s %6d" all $total]
close $channel
puts "cts_post: $total hold buffers, by unit: $hold_units"

# ======================================================================
# Hold after repair
# ======================================================================
# Repair aims at HOLD_SLACK_MARGIN, and legalization after it may take a
# little back, so the stage holds the result to HWS_HOLD_FLOOR (ps).
set hold_worst [worst_slack -min]
if {$hold_worst < $::env(HWS_HOLD_FLOOR)} {
    utl::error FLW 953 [format "cts_post: worst hold slack %.2f ps, below %s ps" $hold_worst $::env(HWS_HOLD_FLOOR)]
}
puts [format "cts_post: worst hold slack %.2f ps, floor %s ps" $hold_worst $::env(HWS_HOLD_FLOOR)]

hws_check_constrained
hws_check_supplies
