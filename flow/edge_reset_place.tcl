# ----------------------------------------------------------------------
# edge_reset_place.tcl  Port-edge reset flops beside their ports
# ----------------------------------------------------------------------
# Each port-edge reset flop drives only the gates of its edge's valid and
# ready outputs, but its clear and data come from the west edge and the
# synchronizer, so global placement leaves it and its gates in the
# middle of the die. The flop and every cell between it and the ports,
# the port buffers included, go to the mean position of the ports that
# each reaches, just inside the core, and detailed placement legalizes
# them there.

# The hook is sourced inside a procedure, so the shared names are global.
set block [ord::get_db_block]
set units [$block getDefUnits]
set ::edge_core  [$block getCoreArea]
set ::edge_inset [expr {2 * $units}]

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Cells on the paths of at most six combinational cells from an instance
# to a port buffer, with the ports that each of them reaches
proc port_paths {inst path depth} {
    foreach net [output_nets $inst] {
        foreach bterm [$net getBTerms] {
            foreach cell $path {
                dict lappend ::reach [$cell getName] $bterm
            }
        }
        if {$depth >= 6} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$load getMaster] isSequential]} {
                continue
            }
            port_paths $load [linsert $path end $load] [expr {$depth + 1}]
        }
    }
}

proc place_beside {inst ports} {
    set sum_x 0
    set sum_y 0
    foreach port $ports {
        set box [$port getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $ports]}]
    set y [expr {$sum_y / [llength $ports]}]
    set x [expr {min(max($x, [$::edge_core xMin] + $::edge_inset), [$::edge_core xMax] - $::edge_inset)}]
    set y [expr {min(max($y, [$::edge_core yMin] + $::edge_inset), [$::edge_core yMax] - $::edge_inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

set flops 0
foreach inst [$block getInsts] {
    if {![string match u_*_edge_reset.edge_stage* [$inst getName]] ||
        ![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set ::reach [dict create]
    port_paths $inst [list $inst] 0
    if {![dict exists $::reach [$inst getName]]} {
        utl::error FLW 960 "edge_reset_place: [$inst getName] reaches no port"
    }
    set ports [lsort -unique [dict get $::reach [$inst getName]]]
    set cells 0
    dict for {name reached} $::reach {
        set cell [$block findInst $name]
        if {$cell ne $inst} {
            place_beside $cell [lsort -unique $reached]
            incr cells
        }
    }
    lassign [place_beside $inst $ports] x y
    incr flops
    puts [format "edge_reset_place: %s and %d cells beside %d ports at (%.1f, %.1f) um" \
              [$inst getName] $cells [llength $ports] \
              [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
if {$flops != 4} {
    utl::error FLW 961 "edge_reset_place: $flops port-edge reset flops found, 4 expected"
}
