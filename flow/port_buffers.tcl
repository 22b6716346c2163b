# ----------------------------------------------------------------------
# port_buffers.tcl  One kept buffer behind every signal port
# ----------------------------------------------------------------------
# Timing-driven placement may replace a port's buffer by a pair of
# inverters, which leaves the port on logic. Every signal port with loads
# gets its buffer back here, and the port buffers and port nets are then
# kept from later repair. The clock ports are left to the tree.

set block   [ord::get_db_block]
set clocks  {clk_core clk_ring}
set added   0
set kept    0

proc port_buffer {iterms} {
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clocks || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    # Constant outputs come straight from their tie cells.
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [port_buffer $iterms]
    if {$buffer eq ""} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                        -buffer_name port_buffer -net_name port_buffer_net]
        set buffer [$block findInst [get_full_name $buffer]]
        incr added
        puts "port_buffers: [$bterm getName] buffered again by [$buffer getName]"
    }
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
    incr kept
}
puts "port_buffers: $kept port buffers kept, $added of them added here"

# ======================================================================
# Port-edge reset flops
# ======================================================================
source $::env(PROJECT_ROOT)/flow/edge_reset_place.tcl
