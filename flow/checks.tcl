# ----------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ----------------------------------------------------------------------
# Sourced by the stage hooks. Each check prints one line and raises an
# error when it fails, so the stage and make stop.

# ======================================================================
# Constraints
# ======================================================================
# The SDC is read with the messages kept. Any warning from the timer
# (an object query that matches nothing, an unknown option) is an error,
# because the command behind it was dropped or narrowed.
proc hws_read_sdc {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 910 "checks: reading $file failed: $message"
    }
    # STA-1010 (no common period of clk_core and clk_ring) is expected: the
    # flow times only the zero-offset hold between them.
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING STA-(?!1010\])|ERROR STA-)\d+\].*$} $text]
    if {[llength $warnings]} {
        utl::error FLW 911 "checks: $file gave [llength $warnings] timer warnings:\n[join $warnings \n]"
    }
    puts "checks: constraints  $file read without warnings"
}

# Every register, latch and output must be timed, and no clock may be
# missing, looped or cut from its master. An input bit that drives
# nothing is listed as an endpoint once its delay counts from a reference
# pin after the tree; it has no path and is let pass.
proc hws_check_constrained {} {
    utl::teeStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
    set text [utl::teeStringEnd]
    if {!$clean} {
        set warnings [regexp -all -line {^Warning:} $text]
        set listed   [regexp -all -inline -line {^\s+(\S+)$} $text]
        set open_inputs 0
        foreach {line name} $listed {
            set port [[ord::get_db_block] findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
                incr open_inputs
            }
        }
        if {$warnings != 1 || ![regexp {unconstrained endpoints} $text] || $open_inputs != [llength $listed] / 2} {
            utl::error FLW 912 "checks: check_setup found unconstrained endpoints, unclocked registers or loops"
        }
        puts "checks: constrained  $open_inputs unused input bits listed, no other unconstrained endpoint"
        return
    }
    puts "checks: constrained  no unconstrained endpoint, unclocked register or loop"
}

# ======================================================================
# Macros
# ======================================================================
# Each SRAM is fixed, unrotated or mirrored only, on the site and row
# grid, inside the core and clear of every other SRAM.
proc hws_check_macros {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set grid  [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
    set site  [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set macros [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name turned [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name off the site and row grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
                [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 913 "checks: [llength $faults] macro faults: [join $faults {, }]"
    }
    puts "checks: macros       [llength $macros] SRAMs fixed, R0/MY/MX/R180, on grid, inside the core, apart"
}

# ======================================================================
# Supplies
# ======================================================================
# Every supply pin sits on a net of its own kind, and each supply net's
# shapes form one connected grid.
proc hws_check_supplies {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        utl::error FLW 914 "checks: [llength $loose] supply pins off VDD and VSS, such as [join [lrange $loose 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message] || !$message} {
            utl::error FLW 915 "checks: check_power_grid failed on $net $message"
        }
    }
    puts "checks: supplies     every supply pin on VDD or VSS, both grids connected"
}
