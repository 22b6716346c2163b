# ----------------------------------------------------------------------
# cts_pre.tcl  SRAM clocks off, clk_core trunk, tree settings
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ======================================================================
# Doorbell slice released
# ======================================================================
# Its fence held the slice through placement. The tree's legalization
# would keep clock and hold buffers out of it, so its group goes now, as
# the other fences' groups went before detailed placement.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}

# ======================================================================
# Tree settings
# ======================================================================
# Clock wires run on M5 and up. The platform's estimate is that of a
# far more resistive layer and makes the tree deeper than it needs.
set_wire_rc -clock -layer M5
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ======================================================================
# SRAM clock pins
# ======================================================================
# The tree builder would put the nine macros on a tree of their own and
# clock them ahead of the registers. Their pins come off now and go onto
# register leaves in cts_post.tcl; the list is kept on the block.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
odb::dbStringProperty_create $block hws_sram_clock_pins [join $sram_pins ";"]
puts "cts_pre: [llength $sram_pins] SRAM clock pins taken off the tree"

# ======================================================================
# clk_core trunk
# ======================================================================
# clk_core enters mid-west. One buffer at the core centre takes every
# load of the port, so the port net becomes a single wire to the centre
# that is routed wide and at double spacing. The buffer and the wire are
# kept as they are while the tree is built below the buffer.
set core     [$block getCoreArea]
set port_net [[$block findBTerm clk_core] getNet]
set tree_net [odb::dbNet_create $block clk_core_trunk_out]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_core_trunk]
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $tree_net
$trunk setOrigin [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$trunk setPlacementStatus PLACED
global_connect
detailed_placement
set_dont_touch [get_cells clk_core_trunk]
set_dont_touch [get_nets [$port_net getName]]

# Twice the least width is not in the kit's width tables, so the trunk
# takes the next listed width on each layer and twice the spacing.
create_ndr -name clock_trunk -width {M4 0.120 M5 0.120 M6 0.160 M7 0.160} -spacing {M4:M7 *2}
assign_ndr -ndr clock_trunk -net [$port_net getName]
puts [format "cts_pre: clk_core trunk to %.1f %.1f um" \
          [expr {double([lindex [$trunk getOrigin] 0]) / $dbu}] [expr {double([lindex [$trunk getOrigin] 1]) / $dbu}]]
