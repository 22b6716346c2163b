# ----------------------------------------------------------------------
# feco_route_scratch.tcl  Routing of the changed nets around held wiring
# ----------------------------------------------------------------------
# Run in the layout tool from the project root, in a session of its own
# that is thrown away. HWS_DEF is the placed DEF of the ECO, HWS_CHANGED_NETS
# lists the nets to route one a line, and HWS_WIRES names the file that
# takes their routed wiring for eco/feco_route.tcl. HWS_DRC names the
# router's violation report.
#
# The router moves wires of nets that it was not asked to route, clock
# trunks too, whatever their wire type or dont_touch says. Every other net
# is therefore made special here, with its routed shapes as special wires,
# which the router keeps as they are. The session must start from the DEF:
# made from the .odb, the special nets crash the router.

foreach name {HWS_DEF HWS_CHANGED_NETS HWS_WIRES HWS_DRC} {
    if {![info exists ::env($name)]} {
        puts "feco_route_scratch: $name is not set"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(HWS_DEF)
set block [ord::get_db_block]

# ======================================================================
# Changed nets
# ======================================================================
set changed {}
set file [open $::env(HWS_CHANGED_NETS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "feco_route_scratch: changed net $name is not in the DEF"
        exit 1
    }
    if {[$net isSpecial]} {
        puts "feco_route_scratch: changed net $name is a supply net"
        exit 1
    }
    dict set changed $name 1
}
close $file

if {![dict size $changed]} {
    close [open $::env(HWS_WIRES) w]
    puts "feco_route_scratch: no nets to route"
    exit 0
}

foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ======================================================================
# Held nets as special nets
# ======================================================================
set held 0
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    incr held
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net FIXED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
odb::delete_dbWireShapeItr $iterator
puts "feco_route_scratch: [dict size $changed] nets to route, $held nets held with $held_shapes shapes"

# ======================================================================
# Routing
# ======================================================================
set cells_before [llength [$block getInsts]]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# An ECO's detailed route can stop with DRT-1231 (a pin without access
# point) on nets that it was not asked to route. The message is kept, so
# that the nets it names can be added to the changed list.
if {[catch {detailed_route -output_drc $::env(HWS_DRC) -bottom_routing_layer M2 -top_routing_layer M7 \
                -verbose 1} message]} {
    puts "feco_route_scratch: detailed route stopped: $message"
    exit 1
}
if {[llength [$block getInsts]] != $cells_before} {
    puts "feco_route_scratch: the router added cells, which the ECO database would not have"
    exit 1
}

set violations 0
if {[file exists $::env(HWS_DRC)]} {
    set file [open $::env(HWS_DRC)]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
}
puts "feco_route_scratch: $violations router violations left"

# ======================================================================
# Wiring of the changed nets
# ======================================================================
# One line a net: its name and its wire steps
source eco/feco_wires.tcl
set out [open $::env(HWS_WIRES) w]
set unrouted {}
foreach name [dict keys $changed] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        puts $out [list $name {}]
        continue
    }
    puts $out [list $name [wire_steps $wire]]
}
close $out

if {[llength $unrouted]} {
    puts "feco_route_scratch: nets left without wiring: $unrouted"
    exit 1
}
if {$violations} {
    exit 1
}
