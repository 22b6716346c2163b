# ----------------------------------------------------------------------
# feco_wires.tcl  Wire steps of a net and the held-net comparison
# ----------------------------------------------------------------------
# Sourced by the ECO's routing and final scripts. eco/feco_route_scratch.tcl
# writes the steps of the routed nets, and eco/feco_route.tcl builds their
# wires again from them. Layers, vias, rules and pins go by name, in the
# decoder's order, which the encoder takes as it is, junction numbers
# included.

proc wire_steps {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0  { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1  { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            2  { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            3  { lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4  { lappend steps [list point {*}[$decoder getPoint]] }
            5  { lappend steps [list point_ext {*}[$decoder getPoint_ext]] }
            6  { lappend steps [list via [[$decoder getVia] getName]] }
            7  { lappend steps [list tech_via [[$decoder getTechVia] getName]] }
            8  { lappend steps [list rect {*}[$decoder getRect]] }
            9  { set iterm [$decoder getITerm]
                 lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
            10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
            11 { set rule [$decoder getRule]
                 lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]] }
            12 { break }
            default { error "unknown wire step $op" }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $steps
}

# A path step takes the rule that follows it, so a rule step is read
# together with the step before it.
proc build_wire {net steps} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    set wire  [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        set step [lindex $steps $index]
        set args [lrange $step 1 end]
        set rule {}
        set next [lindex $steps [expr {$index + 1}]]
        if {[lindex $step 0] in {path junction short vwire} && [lindex $next 0] eq "rule"} {
            lassign [lrange $next 1 end] rule_name rule_layer
            set rule [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $rule_layer]]
            incr index
        }
        switch -- [lindex $step 0] {
            path      { lassign $args layer type
                        $encoder newPath [$tech findLayer $layer] $type {*}$rule }
            junction  { lassign $args junction type
                        $encoder newPath $junction $type {*}$rule }
            short     { lassign $args junction layer type
                        $encoder newPathShort $junction [$tech findLayer $layer] $type {*}$rule }
            vwire     { lassign $args junction layer type
                        $encoder newPathVirtualWire $junction [$tech findLayer $layer] $type {*}$rule }
            point     { $encoder addPoint {*}$args }
            point_ext { $encoder addPoint {*}$args 0 }
            via       { $encoder addVia [$block findVia [lindex $args 0]] }
            tech_via  { $encoder addTechVia [$tech findVia [lindex $args 0]] }
            rect      { $encoder addRect {*}$args }
            iterm     { $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
            bterm     { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
            default   { error "unknown wire step [lindex $step 0] on [$net getName]" }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    return $wire
}

# A net's entry in the NETS section of a DEF runs from its "- name" line
# to the line that ends with ";". The supply nets are kept as one section.
proc def_nets {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end   [string first "\nEND NETS" $text]
    set special_start [string first "\nSPECIALNETS " $text]
    set special_end   [string first "\nEND SPECIALNETS" $text]
    set nets {}
    foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
        dict set nets [lindex [split $entry] 0] $entry
    }
    return [list $nets [string range $text $special_start $special_end]]
}

# Every net of the first DEF that is not a key of changed must stand in
# the second with the same text, and the supply nets must be the same.
# The counts go to the report, and the result is 1 when all held.
proc compare_held_nets {before_def after_def changed report prefix} {
    lassign [def_nets $before_def] before special_before
    lassign [def_nets $after_def] after special_after
    set held 0
    set same 0
    set differ {}
    set rerouted 0
    dict for {name entry} $before {
        if {[dict exists $changed $name]} {
            if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
                incr rerouted
            }
            continue
        }
        incr held
        if {[dict exists $after $name] && [dict get $after $name] eq $entry} {
            incr same
        } else {
            lappend differ $name
        }
    }
    set special_same [expr {$special_before eq $special_after}]

    set out [open $report w]
    puts $out "Compared:  $before_def"
    puts $out "Against:   $after_def"
    puts $out [format "%-36s %8s" "Held nets" $held]
    puts $out [format "%-36s %8s" "Held nets with the same routing" $same]
    puts $out [format "%-36s %8s" "Held nets that differ" [llength $differ]]
    puts $out [format "%-36s %8s" "Changed nets" [dict size $changed]]
    puts $out [format "%-36s %8s" "Changed nets with new routing" $rerouted]
    puts $out [format "%-36s %8s" "Nets in the second DEF" [dict size $after]]
    puts $out [format "%-36s %8s" "Supply nets the same" [expr {$special_same ? "yes" : "no"}]]
    foreach name $differ {
        puts $out "differs: $name"
    }
    close $out
    puts "$prefix: $same of $held held nets routed as before, [llength $differ] differ,\
          supply nets [expr {$special_same ? "the same" : "changed"}]"
    return [expr {![llength $differ] && $special_same}]
}
