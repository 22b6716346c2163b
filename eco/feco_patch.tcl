# ----------------------------------------------------------------------
# feco_patch.tcl  Patched RTL applied to the routed database
# ----------------------------------------------------------------------
# Run in the layout tool from the project root. HWS_ODB is the routed
# database, HWS_PATCH the patch of eco/feco_netlist_diff.py and
# HWS_SCAN_CHAINS the chain report of that database. HWS_FECO_ODB,
# HWS_FECO_DEF, HWS_FECO_CHAINS, HWS_FECO_CELLS and HWS_FECO_NETS name
# the results.
#
# No cell is moved and no wire is touched. New cells stand at the mean of
# the pins they connect to, for the legalizer, and the nets whose pins
# changed are listed for the router.

foreach name {HWS_ODB HWS_PATCH HWS_SCAN_CHAINS HWS_FECO_ODB HWS_FECO_DEF HWS_FECO_CHAINS
              HWS_FECO_CELLS HWS_FECO_NETS} {
    if {![info exists ::env($name)]} {
        puts "feco: $name is not set"
        exit 1
    }
}

read_db $::env(HWS_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc fail {message} {
    puts "feco: $message"
    exit 1
}

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Moves one pin to another net. The net it leaves is kept for the sweep.
# The port buffers are dont_touch, so that mark is lifted for the move
# and put back.
set left_nets {}
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::left_nets [$old getName]
        $iterm disconnect
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    $inst setDoNotTouch $kept
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "feco_[regsub -all {[^A-Za-z0-9_.]} [$inst getName] _]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# ======================================================================
# Start state
# ======================================================================
# A renamed register counts under its old name, so that its nets are not
# taken for changed.
set old_name {}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::old_name $name]} {
            set name [dict get $::old_name $name]
        }
        lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [master_of $inst]
    }
    return [list $nets $cells]
}
lassign [snapshot] nets_before cells_before
puts "feco: [dict size $cells_before] cells and [dict size $nets_before] nets in the database"

# Reasons, by cell name
set added_reason   {}
set removed_reason {}
set renamed        {}
set moved          {}

# ======================================================================
# Patch file
# ======================================================================
set removed_registers {}
set added_registers   {}
set test_enables      {}
set cell_lines        {}
set root_lines        {}
set file [open $::env(HWS_PATCH)]
while {[gets $file line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        remove      { lappend removed_registers [lindex $words 1] }
        rename      { lappend renamed [lrange $words 1 2] }
        add         { lappend added_registers [lrange $words 1 3] }
        test_enable { lappend test_enables [lindex $words 1] }
        cell        { lappend cell_lines $words }
        root        { lappend root_lines $words }
        default     { close $file; fail "line of $::env(HWS_PATCH) not understood: $line" }
    }
}
close $file
puts "feco: patch of [llength $removed_registers] removed, [llength $added_registers] added and\
      [llength $renamed] renamed registers, [llength $cell_lines] cells, [llength $root_lines] roots,\
      [llength $test_enables] clock gates on scan_en"

# ======================================================================
# Registers
# ======================================================================
foreach name $removed_registers {
    find_inst $name
}

foreach pair $renamed {
    lassign $pair old new
    set inst [find_inst $old]
    set before [$inst getName]
    $inst rename [escaped $new]
    dict set old_name [$inst getName] $before
}

# A new register is a scan flop of the smallest size, or keeps its master
# where that has no scan twin.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set register_clock {}
foreach entry $added_registers {
    lassign $entry name master clock
    if {[string match DFFHQN* $master]} {
        set master $scan_master
    } else {
        set master [$db findMaster $master]
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "register $name is in the database already"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    dict set added_reason [$inst getName] "new register"
    dict set register_clock [$inst getName] $clock
}

# ======================================================================
# Leaves of the cones
# ======================================================================
# The net after a port's input buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $name"
    }
    set loads [loads_of [$bterm getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [master_of [[lindex $loads 0] getInst]]]} {
        fail "port $name has no single input buffer"
    }
    return [output_net [[lindex $loads 0] getInst] Y]
}


set tie_count 0
proc tie_net {value reason} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "feco_tie_[incr ::tie_count]"]
    dict set ::added_reason [$inst getName] $reason
    return [output_net $inst [expr {$value ? "H" : "L"}]]
}

proc resolve {ref reason} {
    set kind [lindex [split $ref :] 0]
    set rest [string range $ref [expr {[string length $kind] + 1}] end]
    switch -- $kind {
        const { return [tie_net $rest $reason] }
        port  { return [port_net $rest] }
        new   { return [new_net $rest] }
        reg - pin {
            set split [string last : $rest]
            return [output_net [find_inst [string range $rest 0 [expr {$split - 1}]]] \
                        [string range $rest [expr {$split + 1}] end]]
        }
    }
    fail "reference $ref not understood"
}

# ======================================================================
# New cones
# ======================================================================
foreach words $cell_lines {
    lassign $words - name master register
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "cell $name of $master not created"
    }
    dict set added_reason $name "cone of $register"
    foreach connection [lrange $words 4 end] {
        set split [string first = $connection]
        set pin [string range $connection 0 [expr {$split - 1}]]
        [$inst findITerm $pin] connect [resolve [string range $connection [expr {$split + 1}] end] \
                                            "cone of $register"]
    }
}

# Each root goes to its register pin, or to the input of an output
# port's buffer. Hold buffers that stand alone in front of a register pin
# stay there and the root feeds the first of them, because the pin's hold
# need comes with its clock and not with its cone. Hold repair after
# routing mends what the new cone changes.
proc ahead_of_hold_buffers {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [loads_of $net]] != 1} {
            return $iterm
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
            return $iterm
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

set kept_hold_buffers 0
foreach words $root_lines {
    lassign $words - kind name pin ref
    if {$kind eq "port"} {
        set driver [driver_of [[$block findBTerm $name] getNet]]
        if {$driver eq "" || ![string match BUF* [master_of [$driver getInst]]]} {
            fail "output $name has no port buffer"
        }
        set iterm [[$driver getInst] findITerm A]
        set reason "cone of output $name"
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        set reason "cone of $name"
        set ahead [ahead_of_hold_buffers $iterm]
        if {$ahead ne $iterm} {
            incr kept_hold_buffers
            set iterm $ahead
        }
    }
    reconnect $iterm [resolve $ref $reason]
}
puts "feco: hold buffers kept in front of $kept_hold_buffers register pins"
puts "feco: [llength $cell_lines] cone cells and $tie_count tie cells added, [llength $root_lines] pins rewired"

# ======================================================================
# Places of the new cells
# ======================================================================
# A new cell goes to the mean of the drivers of its inputs and the loads
# of its outputs. Places of new neighbours are refined a few times over.
set new_cells [dict keys $added_reason]
set is_new {}
foreach name $new_cells {
    dict set is_new $name 1
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set others [loads_of $net]
        } else {
            set others [driver_of $net]
        }
        foreach other $others {
            if {$other ne "" && [$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set places {}
for {set round 0} {$round < 8} {incr round} {
    foreach name $new_cells {
        set xs {}
        set ys {}
        foreach other [neighbours [$block findInst $name]] {
            set other_name [$other getName]
            if {[dict exists $is_new $other_name]} {
                if {![dict exists $places $other_name]} {
                    continue
                }
                lassign [dict get $places $other_name] x y
            } else {
                lassign [center $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach name $new_cells {
    if {![dict exists $places $name]} {
        fail "no place found for $name"
    }
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Clock and scan enable of new registers
# ======================================================================
# Clock root of a register: its port, or the clock gate it hangs from
set root_of_net {}
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::root_of_net $start]} {
        return [dict get $::root_of_net $start]
    }
    set root ""
    for {set depth 0} {$depth < 40 && $root eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            set root "P:[$bterm getName]"
        }
        set driver [driver_of $net]
        if {$root ne "" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [master_of $inst]]} {
            set root "G:[$inst getName]"
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set ::root_of_net $start $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [master_of $inst]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [center $inst] x y
    lappend flops [list $x $y [clock_root $clock_net] $clock_net [[$inst findITerm SE] getNet]]
}

proc nearest {x y root} {
    set best ""
    foreach flop $::flops {
        lassign $flop flop_x flop_y flop_root
        if {$root ne "" && $flop_root ne $root} {
            continue
        }
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$flop]
        }
    }
    return $best
}

dict for {name clock} $register_clock {
    set inst [$block findInst $name]
    lassign [center $inst] x y
    set best [nearest $x $y $clock]
    if {$best eq ""} {
        fail "no register on clock $clock near $name"
    }
    set clock_net [lindex $best 4]
    if {![string match clknet_leaf* [$clock_net getName]]} {
        fail "nearest clock net of $name is [$clock_net getName], not a leaf"
    }
    [$inst findITerm CLK] connect $clock_net
    if {[$inst findITerm SE] ne "NULL"} {
        [$inst findITerm SE] connect [lindex [nearest $x $y ""] 5]
        puts "feco: $name on [$clock_net getName], scan enable [[[$inst findITerm SE] getNet] getName]"
    }
}

# ======================================================================
# Test enable of the clock gates
# ======================================================================
# test_mode reaches the gates through a buffer tree that also feeds the
# reset synchronizers' forcing. Each branch that feeds gates moves to
# scan_en's port buffer, and the non-gate loads inside such a branch move
# back to test_mode's own net, so only the nets at the cuts change.
set test_mode_net [port_net test_mode]
set scan_en_net   [port_net scan_en]

proc tree_cell {inst} {
    return [regexp {^(BUF|HB|INV)} [master_of $inst]]
}

proc inverting {inst} {
    return [string match INV* [master_of $inst]]
}

proc gate_pin {iterm} {
    return [expr {[string match ICG* [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "SE"}]
}

# gate, other or mixed, for the loads below a net
set branch_kind {}
proc branch {net} {
    if {[dict exists $::branch_kind [$net getName]]} {
        return [dict get $::branch_kind [$net getName]]
    }
    set kinds {}
    if {[llength [$net getBTerms]]} {
        lappend kinds other
    }
    foreach iterm [loads_of $net] {
        lappend kinds [load_kind $iterm]
    }
    set kinds [lsort -unique $kinds]
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict set ::branch_kind [$net getName] $kind
    return $kind
}

proc load_kind {iterm} {
    set inst [$iterm getInst]
    if {[gate_pin $iterm]} {
        return gate
    }
    if {[tree_cell $inst]} {
        return [branch [[$inst findITerm Y] getNet]]
    }
    return other
}

# Every load at the end of the tree, with its inversion from the port
proc tree_ends {net parity} {
    set ends {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![gate_pin $iterm] && [tree_cell $inst]} {
            lappend ends {*}[tree_ends [[$inst findITerm Y] getNet] [expr {$parity ^ [inverting $inst]}]]
        } else {
            lappend ends [list [pin_name $iterm] $parity [gate_pin $iterm]]
        }
    }
    return $ends
}
set former_ends [tree_ends $test_mode_net 0]
set gate_count 0
foreach end $former_ends {
    incr gate_count [lindex $end 2]
}
if {$gate_count != [llength $test_enables]} {
    fail "$gate_count clock gates under test_mode, [llength $test_enables] in the patch"
}

# Non-gate loads below an inverter go to an inverter of the tree that
# stays on test_mode.
set test_mode_inverted ""
foreach iterm [loads_of $test_mode_net] {
    set inst [$iterm getInst]
    if {[inverting $inst] && [load_kind $iterm] eq "other"} {
        set test_mode_inverted [[$inst findITerm Y] getNet]
        break
    }
}

set reroot_nets {}
proc move_load {iterm net reason} {
    lappend ::reroot_nets [[$iterm getNet] getName] [$net getName]
    reconnect $iterm $net
    dict set ::moved [pin_name $iterm] $reason
}

proc split_branch {net parity} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        switch -- [load_kind $iterm] {
            other {
                set target [expr {$parity ? $::test_mode_inverted : $::test_mode_net}]
                if {$target eq ""} {
                    fail "no inverted test_mode net for [pin_name $iterm]"
                }
                move_load $iterm $target "F1, back on test_mode"
            }
            mixed {
                split_branch [[$inst findITerm Y] getNet] [expr {$parity ^ [inverting $inst]}]
            }
        }
    }
}

foreach iterm [loads_of $test_mode_net] {
    set inst [$iterm getInst]
    set kind [load_kind $iterm]
    if {$kind in {gate mixed} && [inverting $inst]} {
        fail "the gate branch at [$inst getName] starts with an inverter"
    }
    if {$kind eq "gate"} {
        move_load $iterm $scan_en_net "F1, re-rooted on scan_en"
    } elseif {$kind eq "mixed"} {
        move_load $iterm $scan_en_net "F1, re-rooted on scan_en"
        split_branch [[$inst findITerm Y] getNet] [inverting $inst]
    }
}
set reroot_nets [lsort -unique $reroot_nets]
puts "feco: test enable re-rooted at nets [join $reroot_nets {, }]"

# ======================================================================
# Scan chains
# ======================================================================
# A chain runs from its scan_in port buffer through SI and QN, with hold
# buffers between some flops, and through its lockup latch's D and Q, to
# the buffer of its scan_out port.
proc scan_sink {net} {
    set sinks {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry current parity
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [master_of $inst]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend sinks [list $inst $parity]
            } elseif {[dict exists $::tail_chain [$inst getName]]} {
                lappend sinks [list $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out [expr {$parity ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return $sinks
}

proc scan_input {inst} {
    set master [master_of $inst]
    if {[string match SDFH* $master]} {
        return [$inst findITerm SI]
    }
    if {[string match DLL* $master]} {
        return [$inst findITerm D]
    }
    return [$inst findITerm A]
}

proc scan_output {inst} {
    return [output_net $inst [expr {[string match DLL* [master_of $inst]] ? "Q" : "QN"}]]
}

# A chain's tail is the first of the buffers in a row that alone lead to
# its scan_out port.
set chain_count 16
set chains {}
set tails  {}
set tail_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq ""} {
        fail "scan_out\[$chain\] has no driver"
    }
    set tail [$driver getInst]
    while 1 {
        set input [[$tail findITerm A] getNet]
        set driver [driver_of $input]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [master_of [$driver getInst]]]
            || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
            break
        }
        set tail [$driver getInst]
    }
    dict set tail_chain [$tail getName] $chain
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set net [port_net "scan_in\[$chain\]"]
    while 1 {
        set sinks [scan_sink $net]
        if {[llength $sinks] != 1} {
            fail "chain $chain forks or stops after [llength $members] cells at [$net getName]"
        }
        lassign [lindex $sinks 0] inst parity
        if {$parity} {
            fail "chain $chain inverts between [lindex $members end] and [$inst getName]"
        }
        if {[regexp {^(BUF|HB)} [master_of $inst]]} {
            dict set tails $chain [$inst getName]
            break
        }
        lappend members [$inst getName]
        set net [scan_output $inst]
    }
    dict set chains $chain $members
}

# The traced chains must be the reported ones.
set reported {}
set file [open $::env(HWS_SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set reported $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend reported $chain [string trim $line]
    }
}
close $file
set new_name {}
foreach pair $renamed {
    dict set new_name [lindex $pair 0] [lindex $pair 1]
}
proc plain {name} {
    set name [string map {\\\[ \[ \\\] \]} $name]
    return [expr {[dict exists $::new_name $name] ? [dict get $::new_name $name] : $name}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lmap name [dict get $reported $chain] {plain $name}] ne [lmap name [dict get $chains $chain] {plain $name}]} {
        fail "chain $chain of the database is not the one in $::env(HWS_SCAN_CHAINS)"
    }
}

proc is_latch {name} {
    return [string match DLL* [master_of [$::block findInst $name]]]
}

proc flop_count {chain} {
    set count 0
    foreach name [dict get $::chains $chain] {
        incr count [expr {![is_latch $name]}]
    }
    return $count
}

proc chain_of {name} {
    dict for {chain members} $::chains {
        set index [lsearch -exact $members $name]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    return ""
}

# The cell after position index, or the scan_out buffer
proc next_of {chain index} {
    set members [dict get $::chains $chain]
    if {$index + 1 < [llength $members]} {
        return [$::block findInst [lindex $members [expr {$index + 1}]]]
    }
    return [$::block findInst [dict get $::tails $chain]]
}

proc chain_remove {chain index} {
    set members [dict get $::chains $chain]
    set inst [$::block findInst [lindex $members $index]]
    reconnect [scan_input [next_of $chain $index]] [[scan_input $inst] getNet]
    dict set ::chains $chain [lreplace $members $index $index]
}

# Puts a flop ahead of position index; the link that led there now leads
# to the flop.
proc chain_insert {chain index name} {
    set inst [$::block findInst $name]
    set next [next_of $chain [expr {$index - 1}]]
    set input [scan_input $next]
    set net [$input getNet]
    reconnect $input [scan_output $inst]
    reconnect [scan_input $inst] $net
    dict set ::chains $chain [linsert [dict get $::chains $chain] $index $name]
}

# Removed registers leave their chains.
foreach name $removed_registers {
    set name [[find_inst $name] getName]
    set place [chain_of $name]
    if {$place ne ""} {
        chain_remove {*}$place
    }
}

# New flops: a synchronizer's stages stay together, on the clk_ring side
# ahead of the lockup latch of the nearest chain that has one, or after
# the nearest clk_core flop.
set units {}
dict for {name clock} $register_clock {
    if {![string match SDFH* [master_of [$block findInst $name]]]} {
        continue
    }
    if {[regexp {^(.*)\.second_stage} $name]} {
        continue
    }
    set unit [list $name]
    if {[regexp {^(.*)\.first_stage} $name -> prefix]} {
        foreach other [dict keys $register_clock] {
            if {[string match "$prefix.second_stage*" $other]} {
                lappend unit $other
            }
        }
        if {[llength $unit] != 2} {
            fail "no second stage next to $name"
        }
    }
    lappend units [list $unit $clock]
}
foreach name [dict keys $register_clock] {
    if {[regexp {^(.*)\.second_stage} $name -> prefix] && ![dict exists $register_clock "$prefix.first_stage"]
        && [lsearch -glob [dict keys $register_clock] "$prefix.first_stage*"] < 0} {
        lappend units [list [list $name] [dict get $register_clock $name]]
    }
}

proc clock_domain {clock} {
    if {[string match G:* $clock]} {
        set gate [find_inst [string range $clock 2 end]]
        set clock [clock_root [[$gate findITerm CLK] getNet]]
    }
    return [expr {$clock eq "P:clk_ring" ? "ring" : "core"}]
}

proc distance_to {name x y} {
    lassign [center [$::block findInst $name]] other_x other_y
    return [expr {abs($other_x - $x) + abs($other_y - $y)}]
}

foreach entry $units {
    lassign $entry unit clock
    lassign [center [$block findInst [lindex $unit 0]]] x y
    set best ""
    dict for {chain members} $chains {
        set latch [lsearch -glob $members scan_lockup_*]
        for {set index 0} {$index < [llength $members]} {incr index} {
            set name [lindex $members $index]
            if {[is_latch $name] || [regexp {\.first_stage} $name]} {
                continue
            }
            if {[clock_domain $clock] eq "ring"} {
                if {$latch < 0 || $index != $latch - 1} {
                    continue
                }
                set at $latch
            } else {
                if {$index <= $latch} {
                    continue
                }
                set at [expr {$index + 1}]
            }
            set distance [distance_to $name $x $y]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $at]
            }
        }
    }
    if {$best eq ""} {
        fail "no chain place for [join $unit {, }]"
    }
    lassign $best - chain at
    foreach name $unit {
        chain_insert $chain $at $name
        incr at
    }
    puts "feco: chain $chain takes [join $unit {, }]"
}

# Chains within one flop of each other: a clk_core flop moves from the end
# of a longest chain to the end of the nearest shortest one.
while 1 {
    set counts [lmap chain [dict keys $chains] {list $chain [flop_count $chain]}]
    set counts [lsort -integer -index 1 $counts]
    lassign [lindex $counts 0] - shortest
    lassign [lindex $counts end] - longest
    if {$longest - $shortest <= 1} {
        break
    }
    set candidate ""
    foreach entry [lreverse $counts] {
        lassign $entry chain count
        if {$count != $longest} {
            break
        }
        set members [dict get $chains $chain]
        set last [lindex $members end]
        if {[is_latch $last] || [regexp {\.(first|second)_stage} $last]} {
            continue
        }
        set candidate [list $chain $last]
        break
    }
    if {$candidate eq ""} {
        fail "no clk_core flop can leave a longest chain"
    }
    lassign $candidate from name
    lassign [center [$block findInst $name]] x y
    set best ""
    foreach entry $counts {
        lassign $entry chain count
        if {$count != $shortest} {
            break
        }
        set distance [distance_to [lindex [dict get $chains $chain] end] $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $chain]
        }
    }
    set to [lindex $best 1]
    chain_remove $from [expr {[llength [dict get $chains $from]] - 1}]
    chain_insert $to [llength [dict get $chains $to]] $name
    dict set moved $name "scan move from chain $from to chain $to"
    puts "feco: $name moves from the end of chain $from to the end of chain $to"
}

set report [open $::env(HWS_FECO_CHAINS) w]
dict for {chain members} $chains {
    set latch [lsearch -glob $members scan_lockup_*]
    set ring [expr {$latch < 0 ? 0 : $latch}]
    puts $report "chain $chain $ring clk_ring [expr {[flop_count $chain] - $ring}] clk_core"
    puts $report "  [join $members "\n  "]"
    puts [format "feco: chain %2d  %4d flops (%d on clk_ring)" $chain [flop_count $chain] $ring]
}
close $report

# ======================================================================
# Removed registers
# ======================================================================
set removed_outputs {}
foreach name $removed_registers {
    set inst [find_inst $name]
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend removed_outputs [$net getName]
        } else {
            lappend left_nets [$net getName]
        }
    }
    dict set removed_reason $name "register not in the patched RTL"
    odb::dbInst_destroy $inst
}

# ======================================================================
# Sweep
# ======================================================================
# Gates whose outputs no longer reach anything go, back through their
# inputs. Registers, clock cells, clock gates, port buffers, macros and
# physical cells stay.
proc unloaded {net} {
    return [expr {$net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0)}]
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"
        || [regexp {^(TAP|FILL|DECAP|ICG|DLL|DFF|SDF)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && ![unloaded $net]} {
            return 0
        }
    }
    return 1
}

set swept 0
set work $left_nets
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $input
        } else {
            lappend inputs [$input getName]
        }
    }
    dict set removed_reason [$inst getName] "swept, drives nothing after the patch"
    odb::dbInst_destroy $inst
    incr swept
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend work {*}$inputs
}
puts "feco: $swept dead cells swept"

foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        fail "output [$net getName] of a removed register still reaches [join [net_pins $net] {, }]"
    }
    odb::dbNet_destroy $net
}

# ======================================================================
# Checks
# ======================================================================
# Every ICG SE pin must come from scan_en, every other former end of the
# test_mode tree from test_mode, each with its former inversion.
proc port_behind {iterm} {
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $parity]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![tree_cell [$driver getInst]]} {
            return ""
        }
        set parity [expr {$parity ^ [inverting [$driver getInst]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [master_of $inst]]} {
        set source [port_behind [$inst findITerm SE]]
        if {$source ne "scan_en 0"} {
            fail "SE of [$inst getName] comes from [expr {$source eq "" ? "logic" : $source}]"
        }
        incr gate_count
    }
}
set other_count 0
foreach end $former_ends {
    lassign $end pin parity gate
    if {$gate} {
        continue
    }
    set split [string last / $pin]
    set iterm [[find_inst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    set source [port_behind $iterm]
    if {$source ne "test_mode $parity"} {
        fail "$pin comes from [expr {$source eq "" ? "logic" : $source}], not test_mode"
    }
    incr other_count
}
puts "feco: $gate_count ICG SE pins from scan_en only, $other_count other former loads from test_mode only"

# Every pin of a new cell is connected, and every net with loads has
# exactly one driver.
foreach name [dict keys $added_reason] {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            if {![$iterm isOutputSignal]} {
                fail "input $name/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
lassign [snapshot] nets_after cells_after
set changed_nets {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name [expr {[dict exists $nets_before $name] ? "changed" : "added"}]
        set net [$block findNet $name]
        set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
        set drivers [expr {$drivers + [llength [lmap bterm [$net getBTerms] {
            expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]}]
        if {[llength $pins] && $drivers != 1} {
            fail "net $name has $drivers drivers"
        }
    }
}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
        dict set changed_nets $name removed
    }
}

# ======================================================================
# Lists and database
# ======================================================================
global_connect

set list [open $::env(HWS_FECO_CELLS) w]
set counts {added 0 removed 0 renamed 0 moved 0}
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        set reason [expr {[dict exists $added_reason $name] ? [dict get $added_reason $name] : "renamed register"}]
        if {$reason ne "renamed register"} {
            puts $list "added    $name  $master  $reason"
            dict incr counts added
        }
    }
}
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name] && [dict exists $removed_reason $name]} {
        puts $list "removed  $name  $master  [dict get $removed_reason $name]"
        dict incr counts removed
    }
}
foreach pair $renamed {
    puts $list "renamed  [join $pair {  }]  register kind changed"
    dict incr counts renamed
}
dict for {name reason} $moved {
    puts $list "moved    $name  $reason"
    dict incr counts moved
}
close $list
set removed_total [expr {[dict size $cells_before] - [dict size $cells_after] + [dict get $counts added]}]
if {$removed_total != [dict get $counts removed]} {
    fail "$removed_total cells left the database, [dict get $counts removed] with a reason"
}

set list [open $::env(HWS_FECO_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $list [format "%-8s %s" [dict get $changed_nets $name] $name]
}
close $list
puts "feco: cells added [dict get $counts added], removed [dict get $counts removed],\
      renamed [dict get $counts renamed], pins moved [dict get $counts moved];\
      nets changed [dict size $changed_nets]"

write_db  $::env(HWS_FECO_ODB)
write_def $::env(HWS_FECO_DEF)
