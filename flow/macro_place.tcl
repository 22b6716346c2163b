# ----------------------------------------------------------------------
# macro_place.tcl  SRAMs and unit fences placed by the data flow
# ----------------------------------------------------------------------
# Every position comes from the macro sizes, the pin channels, the halo
# and the units' cell area, in um, so that it holds at any core size.
# Signal pins lie on each macro's left edge (M4), so R0 faces them west
# and MY east. Macros sit flush with the core edge, because rows under
# 14 um beside a macro get no taps, and two macros back to back stand
# one halo apart each.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Pin channel in front of a macro's pin edge, and the halo around every
# macro. The west strip keeps the south-west pair 20 um from the core
# corner, which the bump pattern leaves farthest from one rail.
set channel    10.0
set halo       [lindex $::env(MACRO_PLACE_HALO) 0]
set west_strip $::env(HWS_WEST_STRIP)

# The kit macro inside a wrapper instance, found by query
proc sram_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$name?u_ram" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 902 "macro_place: no SRAM inside $name"
}

proc macro_size {name} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set master [[sram_inst $name] getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# First M4 signal pin of a macro, as its box in the placed orientation relative
# to the lower left corner: {x0 y0 x1 y1} in dbu
proc pin_box {master orient} {
    set width  [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set x0 [$box xMin]
                set x1 [$box xMax]
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                return [list $x0 $y0 $x1 $y1]
            }
        }
    }
    utl::error FLW 904 "macro_place: [$master getName] has no M4 signal pin"
}

# Track positions of a layer in one direction: {origin step}
proc track_pattern {layer direction} {
    set grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# Lower left corner in um, snapped to the site and row grid, placed and
# fixed; returns x. Rows are tried outward from the given one until the M4
# pins sit on M4 tracks, which the router needs to reach them. Sites are
# tried toward side (-1 west, 1 east) until no M5 track crosses the pins,
# nor an M3 track where the pins are narrower than its pitch: a via on the
# pin itself breaks the spacing to the macro's own M4 supply pins, and
# detailed routing did not close at such macros.
proc place_sram {name x y orient side} {
    global core_x0 core_y0 core_y1 site_width row_height
    set dbu    [[ord::get_db_block] getDefUnits]
    set inst   [sram_inst $name]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign [pin_box $master $orient] pin_x0 pin_y0 pin_x1 pin_y1
    lassign [track_pattern M4 y] m4_origin m4_step
    lassign [track_pattern M3 x] m3_origin m3_step
    lassign [track_pattern M5 x] m5_origin m5_step

    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    set found ""
    foreach row {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set candidate [expr {$y + $row * $row_height}]
        set centre [expr {round($candidate * $dbu) + ($pin_y0 + $pin_y1) / 2}]
        if {$candidate >= $core_y0 - 1e-6 && $candidate + $height <= $core_y1 + 1e-6
            && ($centre - $m4_origin) % $m4_step == 0} {
            set found $candidate
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 903 "macro_place: no row puts the pins of $name on the M4 tracks"
    }
    set y $found

    # The second macro of a pair snaps away from the first, to keep the gap.
    if {$side > 0} {
        set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    } else {
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    }
    for {set site 0} {$site < 24} {incr site} {
        set low  [expr {round(($x + $side * $site * $site_width) * $dbu) + $pin_x0}]
        set high [expr {round(($x + $side * $site * $site_width) * $dbu) + $pin_x1}]
        set m3 [expr {$m3_origin + int(ceil(double($low - $m3_origin) / $m3_step)) * $m3_step}]
        set m5 [expr {$m5_origin + int(ceil(double($low - $m5_origin) / $m5_step)) * $m5_step}]
        if {($m3 > $high || $high - $low >= $m3_step) && $m5 > $high} {
            break
        }
    }
    if {$site == 24} {
        utl::error FLW 905 "macro_place: every site near $name puts an M3 or M5 track over its pins"
    }
    set x [expr {$x + $side * $site * $site_width}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-14s %-4s at %.3f %.3f" $name $orient $x $y]
    return $x
}

# ======================================================================
# East column: event banks pin edge to pin edge (south), queue context (north)
# ======================================================================
lassign [macro_size u_event_even] event_width event_height
set x [place_sram u_event_even [expr {$core_x1 - $event_width}] $core_y0 R0 -1]
set event_x [place_sram u_event_odd [expr {$x - $channel - $event_width}] $core_y0 MY -1]

lassign [macro_size u_qctx] width height
set qctx_x [place_sram u_qctx [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0 -1]
set column_x [expr {min($event_x, $qctx_x - $channel)}]

# ======================================================================
# South-east: retire pair, pins west toward the completion slice
# ======================================================================
# The counter stands back to back with the odd event bank.
lassign [macro_size u_retire_cnt] width height
set x [place_sram u_retire_cnt [expr {$column_x - 2 * $halo - $width}] $core_y0 R0 -1]
place_sram u_retire_rec [expr {$x - $channel - $width}] $core_y0 R0 -1

# ======================================================================
# South-west: kernel descriptor pair, pins east toward the grid walker
# ======================================================================
lassign [macro_size u_kdesc_lo] width height
set x [place_sram u_kdesc_lo [expr {$core_x0 + $west_strip}] $core_y0 MY 1]
place_sram u_kdesc_hi [expr {$x + $width + $channel}] $core_y0 MY 1

# ======================================================================
# North: packet buffer pair between the AXI read and write pins
# ======================================================================
# The north pins run from the west strip to the east column, in one pitch
# and in the order AXI read, packet buffers, AXI write, doorbells, so the
# pair stands where the read pins end: the fetcher writes it from the
# west, the parser reads it from the east and south.
lassign [macro_size u_pktbuf_lo] width height
set read_pins 0
set north_pins 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(m_axi_|db_)} [$bterm getName]]} {
        incr north_pins
        if {[regexp {^m_axi_(ar|r)} [$bterm getName]]} {
            incr read_pins
        }
    }
}
set pair_width [expr {2 * $width + $site_width + 2 * $halo}]
set north_x0   [expr {$core_x0 + $west_strip}]
set pin_pitch  [expr {($column_x - $north_x0 - $pair_width) / $north_pins}]
set x [expr {$north_x0 + $read_pins * $pin_pitch + $halo}]
set y [expr {$core_y1 - $height}]
set x [place_sram u_pktbuf_lo $x $y R0 -1]
place_sram u_pktbuf_hi [expr {$x + $width + $site_width}] $y MY 1

puts [format "macro_place: east column %.2f um wide, north pins %d at %.3f um" \
          [expr {$core_x1 - $column_x}] $north_pins $pin_pitch]

# ======================================================================
# Unit of every cell
# ======================================================================
# Registers and clock gates keep their unit's instance name. A logic
# cell takes the unit of the cells it feeds, the nearest first, and one
# that feeds only ports takes the unit of its drivers. Scan pins cross
# units and take no part. The retire unit's write-back queue and AXI
# write slices count apart, because they belong at the north pins, and
# so do the doorbell's queue write indices, which the scheduler reads.
set owners {
    u_doorbell doorbell  u_qsched qsched  u_qctx qctx  u_qctx_rmw qctx
    u_fetch fetch  u_pktbuf pktbuf  u_pktbuf_lo pktbuf  u_pktbuf_hi pktbuf
    u_parser parser  u_dep dep  u_event_even dep  u_event_odd dep
    u_kdesc kdesc  u_kdesc_lo kdesc  u_kdesc_hi kdesc  u_grid grid  u_occ occ
    u_disp disp  u_retire retire  u_retire_rec retire  u_retire_cnt retire
    u_cfg_ring cfg_ring  u_rst_ring_sync cfg_ring  u_cfg_regs cfg_regs  u_mbist mbist
}
set writeback {^u_retire\.(writeback_|write_data_|m_axi_|aw_|w_|b_|wr_error_)}
set doorbell_index {^u_doorbell\.queue_index}

array set unit {}
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} {
        continue
    }
    set name [$inst getName]
    set top  [lindex [split $name .] 0]
    if {[regexp $writeback $name]} {
        set unit($name) writeback
    } elseif {[regexp $doorbell_index $name]} {
        set unit($name) doorbell_index
    } elseif {[string first . $name] > 0 && [dict exists $owners $top]} {
        set unit($name) [dict get $owners $top]
    } elseif {![$master isBlock]} {
        lappend open $name
    }
}

array set loads {}
array set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
    }
    set sources {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            lappend sources $name
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $name
        }
    }
    foreach source $sources {
        lappend loads($source) {*}$sinks
        foreach sink $sinks {
            lappend drivers($sink) $source
        }
    }
}

foreach neighbours {loads drivers} {
    for {set round 0} {$round < 40 && [llength $open]} {incr round} {
        set decided {}
        set still {}
        foreach name $open {
            set votes [dict create]
            if {[info exists ${neighbours}($name)]} {
                foreach other [set ${neighbours}($name)] {
                    if {[info exists unit($other)]} {
                        dict incr votes $unit($other)
                    }
                }
            }
            if {[dict size $votes]} {
                lappend decided $name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
            } else {
                lappend still $name
            }
        }
        if {![llength $decided]} {
            break
        }
        foreach {name best} $decided {
            set unit($name) $best
        }
        set open $still
    }
}

# ======================================================================
# Fences
# ======================================================================
# Placement keeps every cell outside a fence's group out of the fence,
# whatever the region type, so a fence gets the area of its own cells at
# fence_density and no more. The fences stop a strip above the south
# edge, where the port buffers, which join no group, must stand. Clock
# and repair buffers join no group either, so regions.tcl releases the
# groups before detailed placement, and cts_pre.tcl the doorbell slice's
# before the clock tree.
set fence_density 0.6
set south_strip   1.08

# Cells and standard-cell area of some units
proc unit_cells {units} {
    upvar #0 unit unit
    set dbu   [[ord::get_db_block] getDefUnits]
    set cells {}
    set area  0.0
    foreach {name owner} [array get unit] {
        set inst [[ord::get_db_block] findInst $name]
        if {$owner ni $units || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    list $cells $area
}

# Area that macros and their halos take from a box
proc blocked_area {x0 y0 x1 y1} {
    global halo
    set dbu  [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {min($x1, [$box xMax] / double($dbu) + $halo) - max($x0, [$box xMin] / double($dbu) - $halo)}]
        set dy [expr {min($y1, [$box yMax] / double($dbu) + $halo) - max($y0, [$box yMin] / double($dbu) - $halo)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    return $area
}

# Width of a fence that grows west from x1, or height of one that grows
# north from y0, for the cells it must hold around the macros inside
proc fence_width {area x1 y0 y1} {
    global fence_density
    set width [expr {$area / $fence_density / ($y1 - $y0)}]
    for {set step 0} {$step < 20} {incr step} {
        set blocked [blocked_area [expr {$x1 - $width}] $y0 $x1 $y1]
        set width [expr {($area / $fence_density + $blocked) / ($y1 - $y0)}]
    }
    return $width
}

proc fence_height {area x0 x1 y0} {
    global fence_density
    set height [expr {$area / $fence_density / ($x1 - $x0)}]
    for {set step 0} {$step < 20} {incr step} {
        set blocked [blocked_area $x0 $y0 $x1 [expr {$y0 + $height}]]
        set height [expr {($area / $fence_density + $blocked) / ($x1 - $x0)}]
    }
    return $height
}

proc fence {name x0 y0 x1 y1 cells area} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "macro_place: fence %-10s %5d cells, %6.1f um2 in %6.1f-%6.1f x %6.1f-%6.1f um" \
              $name [llength $cells] $area $x0 $x1 $y0 $y1]
}

# South edge of the queue context
set qctx_y0 [expr {double([[[sram_inst u_qctx] getBBox] yMin]) / $dbu}]

# Ring node, its reset synchronizer and its logic at the west edge beside
# the ring pins, so that clk_ring gets a small tree there. Left free, the
# placer pulls the ring node's frame registers east toward the
# configuration registers.
lassign [unit_cells cfg_ring] cells area
set y0 [expr {$core_y0 + 0.54 * $core_h}]
set y1 [expr {$core_y0 + 0.72 * $core_h}]
set x1 [expr {$core_x0 + $area / $fence_density / ($y1 - $y0)}]
fence ring_node $core_x0 $y0 $x1 $y1 $cells $area

# Retire: between the completion pins, the retire pair and the east
# column, up to the level of the queue context. Left free, the retire
# logic settles in the north-west, 150 um from its memories and pins.
lassign [unit_cells retire] cells area
set y0 [expr {$core_y0 + $south_strip}]
set retire_x0 [expr {$column_x - [fence_width $area $column_x $y0 $qctx_y0]}]
fence retire $retire_x0 $y0 $column_x $qctx_y0 $cells $area

# Occupancy array with the dispatch registers: from the grid walker's
# channel in front of the kernel descriptor pair to the retire fence
lassign [unit_cells {occ disp}] cells area
set x0 [expr {double([[[sram_inst u_kdesc_hi] getBBox] xMax]) / $dbu + $channel}]
set y1 [expr {$y0 + [fence_height $area $x0 $retire_x0 $y0]}]
fence occupancy $x0 $y0 $retire_x0 $y1 $cells $area

# Scheduler: above the retire fence, west of the east column, below a
# strip under the AXI write and doorbell pins. That strip holds the
# doorbell slice and the write-back queue at the fence density, over
# the width from the packet buffer pair to the column.
lassign [unit_cells {doorbell doorbell_index writeback}] - strip_area
set pair_x1 [expr {double([[[sram_inst u_pktbuf_hi] getBBox] xMax]) / $dbu + $halo}]
set y1 [expr {$core_y1 - $strip_area / $fence_density / ($column_x - $pair_x1)}]
lassign [unit_cells qsched] cells area
set x0 [expr {$column_x - [fence_width $area $column_x $qctx_y0 $y1]}]
fence scheduler $x0 $qctx_y0 $column_x $y1 $cells $area

# Doorbell slice: under the doorbell pins, which end at the east column,
# below a strip as deep as the south one for their port buffers. The db_*
# inputs keep 522 ps inside the block, so the slice must stay within
# 20 um of its pins. Its fence takes whole rows for the slice's area.
lassign [unit_cells doorbell] cells area
set doorbell_pins 0
foreach bterm [$block getBTerms] {
    if {[string match db_* [$bterm getName]]} {
        incr doorbell_pins
    }
}
set x0 [expr {$column_x - $doorbell_pins * $pin_pitch}]
set y1 [expr {$core_y1 - $south_strip}]

# Every register of the slice is a port register, which keeps
# HWS_PORT_REGISTER_PAD free sites on each side at legalization, and the
# slice stays fenced through the placement's legalization, so the fence
# takes those sites too.
set registers 0
foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
        incr registers
    }
}
set area [expr {$area + $registers * 2 * $::env(HWS_PORT_REGISTER_PAD) * $site_width * $row_height}]
set rows [expr {max(2, int(ceil($area / $fence_density / ($column_x - $x0) / $row_height)))}]
fence doorbell $x0 [expr {$y1 - $rows * $row_height}] $column_x $y1 $cells $area
