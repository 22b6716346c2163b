# ----------------------------------------------------------------------
# feco_route.tcl  Changed nets' wiring spliced into the ECO database
# ----------------------------------------------------------------------
# Run in the layout tool from the project root. HWS_ODB and HWS_DEF are
# the placed database and its DEF, HWS_CHANGED_NETS the nets routed by
# eco/feco_route_scratch.tcl and HWS_WIRES its wiring of them.
# HWS_ROUTED_ODB, HWS_ROUTED_DEF and HWS_HELD_REPORT name the results.
#
# Only the changed nets' wires are replaced. The check compares each
# other net's routing in the written DEF with the placed DEF, text for
# text, and fails on any difference.

foreach name {HWS_ODB HWS_DEF HWS_CHANGED_NETS HWS_WIRES HWS_ROUTED_ODB HWS_ROUTED_DEF HWS_HELD_REPORT} {
    if {![info exists ::env($name)]} {
        puts "feco_route: $name is not set"
        exit 1
    }
}

source eco/feco_wires.tcl
read_db $::env(HWS_ODB)
set block [ord::get_db_block]

# ======================================================================
# Splice
# ======================================================================
set changed {}
set file [open $::env(HWS_CHANGED_NETS)]
foreach name [split [read $file] \n] {
    if {[string trim $name] ne ""} {
        dict set changed [string trim $name] 1
    }
}
close $file

set routed {}
set file [open $::env(HWS_WIRES)]
while {[gets $file line] >= 0} {
    lassign $line name steps
    dict set routed $name $steps
}
close $file

set missing {}
foreach name [dict keys $changed] {
    if {![dict exists $routed $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "feco_route: no wiring for changed nets $missing"
    exit 1
}

set spliced 0
set mismatched {}
dict for {name steps} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $changed $name]} {
        puts "feco_route: wiring for $name, which is not a changed net of this database"
        exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {![llength $steps]} {
        continue
    }
    set wire [build_wire $net $steps]
    if {[wire_steps $wire] ne $steps} {
        lappend mismatched $name
    }
    incr spliced
}
if {[llength $mismatched]} {
    puts "feco_route: wiring read back differs on $mismatched"
    exit 1
}
puts "feco_route: wiring of $spliced changed nets spliced"

write_db $::env(HWS_ROUTED_ODB)
write_def $::env(HWS_ROUTED_DEF)

# ======================================================================
# Held-net check
# ======================================================================
if {![compare_held_nets $::env(HWS_DEF) $::env(HWS_ROUTED_DEF) $changed $::env(HWS_HELD_REPORT) feco_route]} {
    exit 1
}
