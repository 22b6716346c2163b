# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------
# Run in the layout tool from the project root:
#   HWS_ODB=placed.odb [HWS_FLOW_CONFIG=flow/config.mk] [HWS_CASE=edit.tcl]
#   check_floorplan.tcl
# Prints one line per check and exits 1 if any check fails. A case is a
# Tcl edit of the database, sourced before the checks.

set config_file [expr {[info exists ::env(HWS_FLOW_CONFIG)] ? $::env(HWS_FLOW_CONFIG) : "flow/config.mk"}]
set failures 0

proc result {name ok text} {
    global failures
    puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

# Value of a variable set in the flow configuration
proc setting {name} {
    global config_file
    set file [open $config_file]
    set value ""
    while {[gets $file line] >= 0} {
        if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} {
            set value $found
        }
    }
    close $file
    return $value
}

read_db $::env(HWS_ODB)
set block [ord::get_db_block]
if {[info exists ::env(HWS_CASE)]} {
    source $::env(HWS_CASE)
}
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# ======================================================================
# Utilization
# ======================================================================
# Cells, taps and macros over the core, as the plan counts it. Repair at
# placement adds a little, so the tolerance is 2 points either way.
set target    [setting HWS_UTILIZATION]
set tolerance 2.0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of a %.1f x %.1f um core, target %s%% +- %.0f" \
         $utilization [um [$core dx]] [um [$core dy]] $target $tolerance]

set aspect     [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - [setting HWS_ASPECT]) < 0.02 && abs($die_aspect - [setting HWS_ASPECT]) < 0.02}] \
    [format "core aspect %.3f, die aspect %.3f (%.2f x %.2f um), target %s" \
         $aspect $die_aspect [um [$die dx]] [um [$die dy]] [setting HWS_ASPECT]]

# The chip's slot bounds width and height, not only the area.
set slot_width  [setting HWS_SLOT_WIDTH]
set slot_height [setting HWS_SLOT_HEIGHT]
result slot [expr {[um [$die dx]] <= $slot_width && [um [$die dy]] <= $slot_height}] \
    [format "die %.2f x %.2f um, slot %s x %s um" [um [$die dx]] [um [$die dy]] $slot_width $slot_height]

# ======================================================================
# Macros: orientation, status, inside the core, halos
# ======================================================================
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad "[$inst getName] turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
result macros [expr {[llength $macros] == 9 && ![llength $bad]}] \
    "[llength $macros] SRAMs[expr {[llength $bad] ? ": [join $bad {, }]" : ", R0/MY/MX/R180, fixed, inside the core"}]"

# No standard cell may lie in a macro's halo.
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
        }
    }
}
result halos [expr {$intruders == 0}] "$intruders cells within $halo_x x $halo_y um of a macro"

# A pin channel of 10 um in front of every SRAM's pin edge (west in R0
# and MX, east in MY and R180) lies inside the core and clear of other
# SRAMs.
set channel [expr {round(10.0 * $dbu)}]
set blocked {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] in {R0 MX}} {
        set lane [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set lane [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    lassign $lane x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        lappend blocked "[$macro getName] faces the core edge"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMax] > $x0 && [$other_box xMin] < $x1 &&
            [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
            lappend blocked "[$other getName] in front of [$macro getName]"
        }
    }
}
result pin_channels [expr {![llength $blocked]}] \
    "[expr {[llength $blocked] ? [join $blocked {, }] : "every SRAM's pins face 10 um of free core"}]"

# ======================================================================
# Fences
# ======================================================================
# The floorplan's fences stay in the database as regions. Each must be
# honoured by its unit's registers and clock gates, and filled by the
# cells inside it, because placement keeps other cells out.
set fence_units {
    ring_node {^u_cfg_ring\.}
    retire    {^u_retire\.(?!writeback_|write_data_|m_axi_|aw_|w_|b_|wr_error_)}
    occupancy {^u_(occ|disp)\.}
    scheduler {^u_qsched\.}
    doorbell  {^u_doorbell\.(?!queue_index)}
}
set fences {}
set report {}
set faults {}
foreach region [$block getRegions] {
    set name [$region getName]
    set box  [lindex [$region getBoundaries] 0]
    lappend fences $name
    if {![dict exists $fence_units $name]} {
        lappend faults "$name has no unit"
        continue
    }
    set pattern [dict get $fence_units $name]
    set inside 0
    set total 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        set in [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
        if {$in && ![string match TAPCELL* [$master getName]]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        if {[regexp $pattern [$inst getName]]} {
            incr total
            incr inside $in
        }
    }
    set free [expr {[um [$box dx]] * [um [$box dy]]}]
    foreach macro $macros {
        set m [$macro getBBox]
        set dx [expr {min([$m xMax], [$box xMax]) - max([$m xMin], [$box xMin])}]
        set dy [expr {min([$m yMax], [$box yMax]) - max([$m yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - [um $dx] * [um $dy]}]
        }
    }
    set fill [expr {100.0 * $area / $free}]
    set share [expr {$total ? 100.0 * $inside / $total : 0.0}]
    if {$share < 95.0 || $fill < 40.0} {
        lappend faults [format "%s %.0f%% of %d unit cells inside, %.0f%% filled" $name $share $total $fill]
    } else {
        lappend report [format "%s %.0f%%, %.0f%% filled" $name $share $fill]
    }
}
result fences [expr {[llength $fences] == [dict size $fence_units] && ![llength $faults]}] \
    "[llength $fences] fences[expr {[llength $faults] ? ": [join $faults {, }]" : ", unit cells inside and fill: [join $report {, }]"}]"

# ======================================================================
# Doorbell slice at its pins
# ======================================================================
# The db_* inputs keep 522 ps inside the block, so every register and
# clock gate of the slice, and the far corner of its fence, must lie
# within 20 um of the nearest db_* pin, measured as a wire runs (x + y).
set doorbell_limit 20.0
set doorbell_pins {}
foreach bterm [$block getBTerms] {
    if {[string match db_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend doorbell_pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
proc pin_distance {x y pins} {
    set best 1e9
    foreach pin $pins {
        lassign $pin px py
        set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
    }
    return $best
}
set slice_cells 0
set farthest {0.0 none}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^u_doorbell\.(?!queue_index)} [$inst getName]] || ![$inst isPlaced]
        || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
    }
    incr slice_cells
    set box [$inst getBBox]
    set distance [pin_distance [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [um [expr {([$box yMin] + [$box yMax]) / 2}]] $doorbell_pins]
    if {$distance > [lindex $farthest 0]} {
        set farthest [list $distance [$inst getName]]
    }
}
set region [$block findRegion doorbell]
set fence_distance ""
if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set fence_distance 0.0
    foreach x [list [$box xMin] [$box xMax]] {
        foreach y [list [$box yMin] [$box yMax]] {
            set fence_distance [expr {max($fence_distance, [pin_distance [um $x] [um $y] $doorbell_pins])}]
        }
    }
}
result doorbell_reach [expr {[llength $doorbell_pins] && $slice_cells && [lindex $farthest 0] <= $doorbell_limit
                             && $fence_distance ne "" && $fence_distance <= $doorbell_limit}] \
    [format "%d slice registers and clock gates, farthest %.1f um from a db_* pin (%s), fence corner %s, limit %.0f um" \
         $slice_cells {*}$farthest \
         [expr {$fence_distance eq "" ? "missing" : [format "%.1f um" $fence_distance]}] $doorbell_limit]

# ======================================================================
# Reserved strap sites over the occupancy array
# ======================================================================
set property [odb::dbStringProperty_find $block hws_reserved_straps]
set sites {}
if {$property ne "NULL"} {
    set sites [split [$property getValue] ";"]
}
set covered 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            foreach site $sites {
                lassign $site site_layer x0 y0 x1 y1
                if {$layer eq $site_layer && [$sbox xMax] > $x0 && [$sbox xMin] < $x1
                    && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                    incr covered
                }
            }
        }
    }
}
result reserved_straps [expr {[llength $sites] > 0 && $covered == 0}] \
    "[llength $sites] sites on M7, $covered supply shapes on them"

# ======================================================================
# Pins by edge and order
# ======================================================================
# Edge of each port from its first pin shape
set edges {}
set spans {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - $dbu} {
        set edge north
    } elseif {$y <= [$die yMin] + $dbu} {
        set edge south
    } elseif {$x <= [$die xMin] + $dbu} {
        set edge west
    } else {
        set edge east
    }
    dict set edges [$bterm getName] $edge
    dict set spans [$bterm getName] [list $x $y]
}

set rules {
    north {m_axi_* db_*}
    south {disp_* cmpl_*}
    west  {clk_* rst_* ring_* test_mode scan_* bist_*}
}
set misplaced {}
dict for {name edge} $edges {
    set wanted east
    dict for {side patterns} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$edge ne $wanted || $edge eq "east"} {
        lappend misplaced "$name on $edge"
    }
}
result pin_sides [expr {![llength $misplaced]}] \
    "[dict size $edges] ports[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : " on their edges, none east"}]"

# x range of a group of ports on the north or south edge
proc group_range {patterns} {
    global spans
    set xs {}
    dict for {name place} $spans {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend xs [lindex $place 0]
            }
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
lassign [group_range {m_axi_ar* m_axi_r*}] read_lo read_hi
lassign [group_range {m_axi_aw* m_axi_w* m_axi_b*}] write_lo write_hi
lassign [group_range {db_*}] doorbell_lo doorbell_hi
lassign [group_range {disp_*}] dispatch_lo dispatch_hi
lassign [group_range {cmpl_*}] completion_lo completion_hi
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set pair_lo   [[[$block findInst u_pktbuf_lo.u_ram] getBBox] xMin]
set pair_hi   [[[$block findInst u_pktbuf_hi.u_ram] getBBox] xMax]
set column    [[[$block findInst u_event_odd.u_ram] getBBox] xMin]
set retire_lo [[[$block findInst u_retire_rec.u_ram] getBBox] xMin]
set occupancy [$block findRegion occupancy]
set over_occupancy 0
if {$occupancy ne "NULL"} {
    set box [lindex [$occupancy getBoundaries] 0]
    set over_occupancy [expr {$dispatch_lo >= [$box xMin] && $dispatch_hi <= [$box xMax]}]
}
result pin_order [expr {$read_hi < $pair_lo && $pair_hi < $write_lo && $write_hi <= $doorbell_lo && $doorbell_hi <= $column
                        && $dispatch_hi < $completion_lo && $completion_hi < $retire_lo
                        && $dispatch_lo < $centre && $completion_hi > $centre && $over_occupancy}] \
    "north: AXI read, packet buffers, AXI write, doorbells from west to east, none over the east column; south: dispatch centre-west over the occupancy fence, completion centre-east west of the retire pair"

# ======================================================================
# Routing layers
# ======================================================================
set low  [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set high_pins [lmap layer [dict keys $pin_layers] {
    expr {$layer in $signal_layers ? [continue] : $layer}
}]
set signal_pins [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    expr {$layer in $signal_layers ? [continue] : "[$bterm getName] on $layer"}
}]
set supply_top {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                dict set supply_top $net [[$sbox getTechLayer] getName] 1
            }
        }
    }
}
set supply_ok [expr {[dict exists $supply_top VDD M9] && [dict exists $supply_top VSS M9] &&
                     [dict exists $supply_top VDD M8] && [dict exists $supply_top VSS M8]}]
result routing_layers [expr {$low in $signal_layers && $high eq "M7" && ![llength $signal_pins] && $supply_ok}] \
    "signals $low to $high, [llength $signal_pins] signal pins above M7, VDD and VSS straps on M8 and M9: [expr {$supply_ok ? "yes" : "no"}]"

# ======================================================================
# Bumps
# ======================================================================
# The points of the core farthest from each rail's bumps keep 20 um from
# every SRAM and from the clock ports.
set bump_procs_only 1
source flow/bump_sources.tcl
lassign [bump_origin] x0 y0 first
set bumps [bump_pattern [um [$die dx]] [um [$die dy]] $x0 $y0 $first]
set srams [lmap macro $macros {
    set box [$macro getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set roots [lmap name {clk_core clk_ring} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}]
set points {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {2 * $dbu}]} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y [expr {2 * $dbu}]} {
        lappend points [list [um $x] [um $y]]
    }
}
lappend points [list [um [$core xMax]] [um [$core yMin]]] [list [um [$core xMax]] [um [$core yMax]]] \
    [list [um [$core xMin]] [um [$core yMax]]]
set texts {}
set ok 1
foreach net {VDD VSS} {
    lassign [farthest_points $bumps $net $points] distance far
    set margin [tcl::mathfunc::min {*}[lmap point $far {clearance {*}$point $srams $roots}]]
    set ok [expr {$ok && $margin >= $bump_clearance}]
    lappend texts [format "%s %d bumps, farthest point %.0f um from them at %.0f,%.0f, %.1f um from an SRAM or clock port" \
                       $net [llength [lsearch -all -index 0 $bumps $net]] $distance {*}[lindex $far 0] $margin]
}
result bump_reach $ok [join $texts "; "]

# ======================================================================
# Scan chains
# ======================================================================
# A chain is followed from scan_in[k] through buffers, inverters and delay
# cells to an SI pin or a lockup latch, from each flop's QN to the next,
# until scan_out[k]. Repair may use a clock inverter on a chain.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            }
        }
    }
    return $found
}

set flops_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops_total
    }
}
set plain [llength [lmap inst [$block getInsts] {
    expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]

set lengths {}
set visited 0
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set next [loads_through_buffers $net]
        set ports [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [continue]}}]
        set cells [lmap item $next {expr {[lindex $item 0] ne "port" ? $item : [continue]}}]
        if {"scan_out\[$chain\]" in $ports && ![llength $cells]} {
            set ended 1
            break
        }
        if {[llength $cells] != 1} {
            lappend broken "chain $chain splits or stops after $length flops"
            break
        }
        lassign [lindex $cells 0] kind inst
        if {$kind eq "flop"} {
            incr length
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {!$ended && ![llength $broken]} {
        lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr visited $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {![llength $broken] && $spread <= 1 && $visited == $flops_total && $plain == 0}] \
    "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $visited of $flops_total scan flops, $plain plain flops left[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"

# ======================================================================
# Verdict
# ======================================================================
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
