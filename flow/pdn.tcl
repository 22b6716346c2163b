# ----------------------------------------------------------------------
# pdn.tcl  Power grid: rails, straps to M9, SRAM connections
# ----------------------------------------------------------------------
# M8 and M9 carry the supply only, in VDD/VSS pairs at 5 um pitch, fed by
# bumps on a 50 um grid. Their straps are 1.5 um wide: from 1 um up the
# deck asks 1 um of spacing over long runs, so 1.6 um pairs would need a
# 5.2 um pitch. M5 pairs stand every 2.7 um and M7 pairs every 5.4 um,
# because most of the drop lay in the M1 and M2 rails between the M5
# straps. Over the occupancy array every other M7 strap pair is left out,
# because the dispatch outputs need those tracks; M8 and M9 carry the
# current there. The empty positions are the reserved strap sites for a
# later reinforcement, and their list is kept on the block.

# ======================================================================
# Supply nets
# ======================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Strap plan
# ======================================================================
#            layer  width  spacing  pitch  offset
set straps {
    {M5     0.120  0.072    2.7    0.300}
    {M6     0.288  0.096    5.4    0.513}
    {M7     0.288  0.096    5.4    1.080}
    {M8     1.500  1.000    5.0    0.500}
    {M9     1.500  1.000    5.0    0.500}
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Occupancy array, from its fence
set region [$block findRegion occupancy]
if {$region eq "NULL"} {
    utl::error FLW 907 "pdn: no occupancy fence"
}
set box   [lindex [$region getBoundaries] 0]
set array [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]

# ======================================================================
# Reserved strap sites over the array
# ======================================================================
# Odd M7 strap pairs that fall inside the array are blocked while pdngen
# runs, so that no strap is drawn there. pdn_free.tcl removes the
# blockages once the grid is built. Leaving out M6 pairs as well cost
# 0.5% of drop at the array.
set reserved {}
lassign $array ax0 ay0 ax1 ay1
foreach strap [lrange $straps 2 2] {
    lassign $strap layer width spacing pitch offset
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set origin   [expr {$vertical ? $core_x0 : $core_y0}]
    set low      [expr {$vertical ? $ax0 : $ay0}]
    set high     [expr {$vertical ? $ax1 : $ay1}]
    set span     [expr {2 * $width + $spacing}]
    for {set pair 1} {$origin + $offset + $pair * $pitch < $high} {incr pair 2} {
        set start [expr {$origin + $offset + $pair * $pitch}]
        if {$start < $low} continue
        set a [expr {round(($start - 0.05) * $dbu)}]
        set b [expr {round(($start + $span + 0.05) * $dbu)}]
        if {$vertical} {
            set box [list $a [expr {round($ay0 * $dbu)}] $b [expr {round($ay1 * $dbu)}]]
        } else {
            set box [list [expr {round($ax0 * $dbu)}] $a [expr {round($ax1 * $dbu)}] $b]
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
        lappend reserved [format "%s %d %d %d %d" $layer {*}$box]
    }
}

# ======================================================================
# Pin channels beside the SRAMs
# ======================================================================
# Within 10 um of a macro's pin edge only every other M5 pair is drawn,
# as at a 5.4 um pitch. At 2.7 um the straps took the M5 tracks that the
# router needs to leave the M4 pins, and detailed routing did not close.
# Global routing draws one left-out pair at a row end where the last pair
# stands more than a pitch from it (grt_pre.tcl).
lassign [lindex $straps 0] layer width spacing pitch offset
set span [expr {2 * $width + $spacing}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x1 [expr {double([$box xMin]) / $dbu}]
        set x0 [expr {$x1 - 10.0}]
    } else {
        set x0 [expr {double([$box xMax]) / $dbu}]
        set x1 [expr {$x0 + 10.0}]
    }
    set y0 [expr {max([$box yMin] - 2 * $dbu, [$core yMin])}]
    set y1 [expr {min([$box yMax] + 2 * $dbu, [$core yMax])}]
    for {set pair 1} {$core_x0 + $offset + $pair * $pitch < $x1} {incr pair 2} {
        set start [expr {$core_x0 + $offset + $pair * $pitch}]
        if {$start + $span < $x0} continue
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round(($start - 0.05) * $dbu)}] $y0 [expr {round(($start + $span + 0.05) * $dbu)}] $y1
    }
}

# ======================================================================
# Core grid
# ======================================================================
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -starts_with POWER
}

# Stacked vias between straps need a cut pitch, or pdngen packs the cuts
# closer than the deck allows (V6, and the M8-M9 vias in the GDS).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# SRAM grid
# ======================================================================
# The macros' supply pins are M4 stripes; M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

odb::dbStringProperty_create $block hws_reserved_straps [join $reserved ";"]
puts "pdn: [llength $reserved] strap sites reserved over the occupancy array"
