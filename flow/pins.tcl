# ----------------------------------------------------------------------
# pins.tcl  Pin regions by edge, from the data flow
# ----------------------------------------------------------------------
# North: AXI read west of AXI write, doorbells east. South: dispatch
# centre-west over the occupancy array, completion centre-east over the
# retire logic. West: test ports, clocks and resets in the middle, ring.
# The east edge has no pins.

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

# Edge span from fractions of the core, in die coordinates
proc span {edge from to} {
    set dbu  [[ord::get_db_block] getDefUnits]
    set core [[ord::get_db_block] getCoreArea]
    if {$edge in {top bottom}} {
        set origin [expr {double([$core xMin]) / $dbu}]
        set length [expr {double([$core dx]) / $dbu}]
    } else {
        set origin [expr {double([$core yMin]) / $dbu}]
        set length [expr {double([$core dy]) / $dbu}]
    }
    format "%s:%.2f-%.2f" $edge [expr {$origin + $from * $length}] [expr {$origin + $to * $length}]
}

# ======================================================================
# North edge
# ======================================================================
set_io_pin_constraint -region [span top 0.12 0.46] -pin_names [port_bits {m_axi_ar* m_axi_r*}]
set_io_pin_constraint -region [span top 0.46 0.80] -pin_names [port_bits {m_axi_aw* m_axi_w* m_axi_b*}]
set_io_pin_constraint -region [span top 0.80 0.98] -pin_names [port_bits {db_*}]

# ======================================================================
# South edge
# ======================================================================
set_io_pin_constraint -region [span bottom 0.22 0.56] -pin_names [port_bits {disp_*}]
set_io_pin_constraint -region [span bottom 0.60 0.80] -pin_names [port_bits {cmpl_*}]

# ======================================================================
# West edge
# ======================================================================
set_io_pin_constraint -region [span left 0.26 0.46] -pin_names [port_bits {test_mode scan_* bist_*}]
set_io_pin_constraint -region [span left 0.46 0.54] -pin_names [port_bits {clk_* rst_*}]
set_io_pin_constraint -region [span left 0.54 0.72] -pin_names [port_bits {ring_*}]
