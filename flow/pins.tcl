# ----------------------------------------------------------------------
# pins.tcl  Pin regions by edge, from the data flow
# ----------------------------------------------------------------------
# North: AXI read west of the packet buffer pair, AXI write east of it,
# doorbells last, ending where the east column begins. South: completion
# just west of the retire pair, dispatch centred over the occupancy
# fence. West: test ports, clocks and resets in the middle, ring. The
# east edge has no pins. Spans come from the macros and fences, in um.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]

# Pins keep the macro halo clear of the SRAMs below them.
set halo 2.0

# Port bits whose names match any of the patterns
proc port_bits {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# West and east edges of the SRAM inside a wrapper, in um
proc sram_edges {name} {
    set dbu [[ord::get_db_block] getDefUnits]
    set inst [[ord::get_db_block] findInst $name.u_ram]
    if {$inst eq "NULL"} {
        utl::error FLW 906 "pins: no SRAM $name.u_ram"
    }
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}

proc pin_region {edge from to patterns} {
    set names [port_bits $patterns]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] -pin_names $names
    puts [format "pins: %-6s %6.2f-%6.2f um, %3d pins of %s" $edge $from $to [llength $names] $patterns]
}

set read_bits     [port_bits {m_axi_ar* m_axi_r*}]
set write_bits    [port_bits {m_axi_aw* m_axi_w* m_axi_b*}]
set doorbell_bits [port_bits {db_*}]
set north_bits    [expr {[llength $read_bits] + [llength $write_bits] + [llength $doorbell_bits]}]

# ======================================================================
# North edge
# ======================================================================
lassign [sram_edges u_pktbuf_lo] pair_x0 -
lassign [sram_edges u_pktbuf_hi] - pair_x1
lassign [sram_edges u_event_odd] column_x -
set north_x0 [expr {$core_x0 + $::env(HWS_WEST_STRIP)}]
set pitch    [expr {($column_x - $north_x0 - ($pair_x1 - $pair_x0) - 2 * $halo) / $north_bits}]
set doorbell_x0 [expr {$column_x - [llength $doorbell_bits] * $pitch}]

pin_region top $north_x0 [expr {$pair_x0 - $halo}] {m_axi_ar* m_axi_r*}
pin_region top [expr {$pair_x1 + $halo}] $doorbell_x0 {m_axi_aw* m_axi_w* m_axi_b*}
pin_region top $doorbell_x0 $column_x {db_*}

# ======================================================================
# South edge
# ======================================================================
lassign [sram_edges u_retire_rec] retire_x0 -
set completion_x1 [expr {$retire_x0 - $halo}]
set completion_x0 [expr {$completion_x1 - [llength [port_bits {cmpl_*}]] * $pitch}]
set dispatch_w    [expr {[llength [port_bits {disp_*}]] * $pitch}]
set occupancy     [[$block findRegion occupancy] getBoundaries]
set occupancy_x   [expr {([[lindex $occupancy 0] xMin] + [[lindex $occupancy 0] xMax]) / 2.0 / $dbu}]
set dispatch_x0   [expr {$occupancy_x - $dispatch_w / 2}]

pin_region bottom $dispatch_x0 [expr {$dispatch_x0 + $dispatch_w}] {disp_*}
pin_region bottom $completion_x0 $completion_x1 {cmpl_*}

# ======================================================================
# West edge
# ======================================================================
pin_region left [expr {$core_y0 + 0.26 * $core_h}] [expr {$core_y0 + 0.46 * $core_h}] {test_mode scan_* bist_*}
pin_region left [expr {$core_y0 + 0.46 * $core_h}] [expr {$core_y0 + 0.54 * $core_h}] {clk_* rst_*}
pin_region left [expr {$core_y0 + 0.54 * $core_h}] [expr {$core_y0 + 0.72 * $core_h}] {ring_*}
