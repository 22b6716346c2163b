# ----------------------------------------------------------------------
# feco_final.tcl  Fill, supply pins and hand-off files of the ECO
# ----------------------------------------------------------------------
# Run in the layout tool from the project root. HWS_ODB is the routed
# database after hold repair; HWS_FINAL_ODB, HWS_FINAL_DEF and
# HWS_FINAL_VERILOG name the results. HWS_START_DEF is the placed DEF of
# the patch and HWS_CHANGED_NETS names the lists of nets that the ECO
# routed: every other net's routing in the final DEF is compared with the
# start, and the comparison goes to HWS_HELD_REPORT.

# The flow's fill cells, in both threshold voltages, since a gap between
# SLVT cells takes SLVT fill
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

foreach name {HWS_ODB HWS_FINAL_ODB HWS_FINAL_DEF HWS_FINAL_VERILOG HWS_START_DEF HWS_CHANGED_NETS HWS_HELD_REPORT} {
    if {![info exists ::env($name)]} {
        puts "feco_final: $name is not set"
        exit 1
    }
}

read_db $::env(HWS_ODB)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# ======================================================================
# Fill and supply pins
# ======================================================================
filler_placement -prefix FECO_FILL_ $fill_cells
global_connect
check_placement

set added 0
set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    } elseif {[dict get $before [$inst getName]] ne [$inst getLocation]} {
        incr moved
    }
}

set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply [$iterm getName]
        }
    }
}
puts "feco_final: $added fill cells added, $moved cells moved, [llength $open_supply] supply pins open"
if {$moved || [llength $open_supply]} {
    puts "feco_final: open supply pins: [lrange $open_supply 0 19]"
    exit 1
}

# ======================================================================
# Results
# ======================================================================
write_db $::env(HWS_FINAL_ODB)
write_def $::env(HWS_FINAL_DEF)
# Taps, fillers and decaps carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HWS_FINAL_VERILOG)

# ======================================================================
# Held nets from the patch to the end
# ======================================================================
source eco/feco_wires.tcl
set changed {}
foreach path $::env(HWS_CHANGED_NETS) {
    set file [open $path]
    foreach name [split [read $file] \n] {
        if {[string trim $name] ne ""} {
            dict set changed [string trim $name] 1
        }
    }
    close $file
}
if {![compare_held_nets $::env(HWS_START_DEF) $::env(HWS_FINAL_DEF) $changed $::env(HWS_HELD_REPORT) feco_final]} {
    exit 1
}
