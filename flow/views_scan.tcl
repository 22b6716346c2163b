# ----------------------------------------------------------------------
# views_scan.tcl  Scan chains by query, checked against the flow
# ----------------------------------------------------------------------

read_db $::env(HWS_ODB)
set block  [ord::get_db_block]
set chains 16
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# ======================================================================
# Netlist tracing
# ======================================================================
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Clock port of a register, through the tree's buffers and clock gates.
# Every net on the way is remembered, since the chains share leaves.
set clock_of_net {}
proc clock_port {inst} {
    global clock_of_net
    set net [[$inst findITerm CLK] getNet]
    set passed {}
    set port ""
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[dict exists $clock_of_net $name]} {
            set port [dict get $clock_of_net $name]
            break
        }
        lappend passed $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $passed {
        dict set clock_of_net $name $port
    }
    return $port
}

# Scan loads of a net: SI pins of scan flops, D pins of lockup latches
# and scan outputs, each with the cells passed on the way. Layout repair
# puts buffers and inverter pairs on the links, clock inverters among
# them, so the search passes through all three.
proc scan_loads {net} {
    set loads {}
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net cells
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm $net $cells]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend loads [list flop $inst $net $cells]
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                lappend loads [list latch $inst $net $cells]
            } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend queue [list $out [concat $cells [list $inst]]]
                }
            }
        }
    }
    return $loads
}

proc inverters {cells} {
    set count 0
    foreach inst $cells {
        if {[regexp {^(INV|CKINVDC)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# ======================================================================
# Chains in the database
# ======================================================================
# A chain is walked from its scan input, member by member, to the first
# scan output it reaches.
set on_chain {}
set walked   {}
set buffered 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    set ring 0
    set core 0
    set latch none
    set inversions 0
    set end ""
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fault "chain $chain: no net on scan_in\[$chain\]"
        dict set walked $chain [dict create members {} ring 0 core 0 latch none inverts 0 end ""]
        continue
    }
    set net [$scan_in getNet]
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {[lindex $load 1] getName}]
            fault "chain $chain: net [$net getName] after member [llength $members] has\
                   [llength $loads] scan loads ([join $names {, }])"
            break
        }
        lassign [lindex $loads 0] kind load at cells
        incr inversions [inverters $cells]
        if {[llength $cells]} {
            incr buffered
        }
        set via [lmap inst $cells {$inst getName}]
        if {$kind eq "port"} {
            set end [list [$load getName] [$at getName] $via]
            if {[$load getName] ne "scan_out\[$chain\]"} {
                fault "chain $chain: ends at [$load getName]"
            }
            break
        }
        set name [$load getName]
        if {[dict exists $on_chain $name]} {
            fault "chain $chain: reaches $name a second time (first on chain [dict get $on_chain $name])"
            break
        }
        dict set on_chain $name $chain
        set clock [clock_port $load]
        if {$kind eq "latch"} {
            set latch $name
            set pin D
        } else {
            set pin SI
            incr inversions
            if {$clock eq "clk_ring"} {
                incr ring
            } elseif {$clock eq "clk_core"} {
                incr core
            } else {
                fault "chain $chain: $name is clocked from '$clock', not clk_ring or clk_core"
            }
        }
        lappend members [list $kind $name $pin [expr {$clock eq "" ? "-" : $clock}] [$at getName] $via]
        set net [output_net $load]
        if {$net eq "NULL"} {
            fault "chain $chain: $name drives no net"
            break
        }
    }
    dict set walked $chain [dict create members $members ring $ring core $core latch $latch \
                                inverts [expr {$inversions % 2}] end $end]

    # The scan bench takes a chain's polarity from its flop count alone.
    if {($inversions - $ring - $core) % 2} {
        fault "chain $chain: its links hold an odd number of inverters"
    }
}

# Every scan flop belongs to a chain.
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    fault "scan flops on no chain: [join [lrange $loose 0 4] {, }] ([llength $loose] in all)"
}

# ======================================================================
# View
# ======================================================================
set view [open $::env(HWS_SCAN_VIEW) w]
puts $view "# Scan chains of jinju_hws, read from $::env(HWS_ODB)"
puts $view "# Members in shift order from the scan input: position, kind, clock port,"
puts $view "# scan-in pin, the net at that pin, then the buffers and inverters that"
puts $view "# layout repair put on the link before it."
dict for {chain entry} $walked {
    dict with entry {
        set flops [expr {$ring + $core}]
        puts $view ""
        set header "chain %d  in scan_in\[%d\]  out %s  flops %d  clk_ring %d  clk_core %d  lockup %s  inverts %s"
        puts $view [format $header $chain $chain [expr {$end eq "" ? "-" : [lindex $end 0]}] $flops $ring $core \
                        $latch [expr {$inverts ? "yes" : "no"}]]
        set position 0
        foreach member $members {
            lassign $member kind name pin clock at via
            puts $view [string trimright [format "%6d  %-5s  %-8s  %-66s  %s  %s" \
                                              [incr position] $kind $clock $name/$pin $at [join $via]]]
        }
        if {$end ne ""} {
            lassign $end port at via
            puts $view [string trimright [format "%6s  %-5s  %-8s  %-66s  %s  %s" out port - $port $at [join $via]]]
        }
    }
}
close $view

# ======================================================================
# Cross-check with the flow's chain report
# ======================================================================
set report_file $::env(HWS_SCAN_REPORT)
set reported {}
set counts {}
set handle [open $report_file]
set number 0
set current ""
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) (\d+) clk_ring (\d+) clk_core$} $line -> current ring core]} {
        if {[dict exists $reported $current]} {
            fault "report line $number: chain $current listed a second time"
        }
        dict set reported $current {}
        dict set counts $current [list $ring $core]
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
        dict lappend reported $current $name
    } else {
        fault "report line $number not understood: $line"
    }
}
close $handle

if {[lsort -integer [dict keys $reported]] ne [lsort -integer [dict keys $walked]]} {
    fault "the report lists chains [lsort -integer [dict keys $reported]],\
           the database [lsort -integer [dict keys $walked]]"
}

dict for {chain entry} $walked {
    if {![dict exists $reported $chain]} {
        continue
    }
    set database [lmap member [dict get $entry members] {lindex $member 1}]
    set report   [dict get $reported $chain]
    lassign [dict get $counts $chain] ring core
    if {$ring != [dict get $entry ring] || $core != [dict get $entry core]} {
        fault "chain $chain: the report counts $ring clk_ring and $core clk_core flops, the database\
               [dict get $entry ring] and [dict get $entry core]"
    }
    if {[llength $report] != [llength $database]} {
        fault "chain $chain: the report lists [llength $report] members, the database [llength $database]"
    }

    set in_database {}
    foreach name $database {
        dict set in_database $name 1
    }
    set in_report {}
    foreach name $report {
        dict set in_report $name 1
    }
    set missing {}
    foreach name $report {
        if {![dict exists $in_database $name]} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $database {
        if {![dict exists $in_report $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fault "chain $chain: in the report but not on the chain in the database:\
               [join [lrange $missing 0 2] {, }] ([llength $missing] in all)"
    }
    if {[llength $extra]} {
        fault "chain $chain: on the chain in the database but not in the report:\
               [join [lrange $extra 0 2] {, }] ([llength $extra] in all)"
    }
    if {![llength $missing] && ![llength $extra]} {
        for {set index 0} {$index < [llength $report]} {incr index} {
            if {[lindex $report $index] ne [lindex $database $index]} {
                fault "chain $chain: position [expr {$index + 1}] holds [lindex $database $index] in the\
                       database and [lindex $report $index] in the report"
                break
            }
        }
    }
}

# ======================================================================
# Result
# ======================================================================
# The faults are gathered first, so that one run shows every way in
# which the database and the report disagree.
dict for {chain entry} $walked {
    dict with entry {
        puts [format "views_scan: chain %2d  %4d flops (%d on clk_ring), lockup %s, inverts %s" \
                  $chain [expr {$ring + $core}] $ring $latch [expr {$inverts ? "yes" : "no"}]]
    }
}
puts "views_scan: [dict size $on_chain] members, $buffered links through buffers or inverters"
if {[llength $faults]} {
    foreach text [lrange $faults 0 14] {
        puts "views_scan: $text"
    }
    if {[llength $faults] > 15} {
        puts "views_scan: and [expr {[llength $faults] - 15}] more"
    }
    utl::error FLW 950 "views_scan: the chains of $::env(HWS_ODB) and $report_file do not agree"
}
puts "views_scan: every chain agrees with $report_file"
