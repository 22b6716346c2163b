# ----------------------------------------------------------------------
# check_clock_drop.tcl  Static drop at clock buffers and clock gates
# ----------------------------------------------------------------------
# Run in the layout tool from the project root with HWS_ODB set to the
# routed database. HWS_IR_DIR names the folder of VDD.voltage.csv and
# VSS.voltage.csv; without it the newest sign-off run's ir folder is
# read, or else the flow's analysis of the final layout.

set supply     0.70
set limit_pct  1.6
set scale_pct  1.25
set flow_ir    build/flow/ir_final

# ======================================================================
# Voltage files
# ======================================================================
if {[info exists ::env(HWS_IR_DIR)]} {
    set ir_dir $::env(HWS_IR_DIR)
} else {
    set ir_dir $flow_ir
    set newest 0
    foreach file [glob -nocomplain build/signoff/*/ir/VDD.voltage.csv] {
        if {[file mtime $file] > $newest} {
            set newest [file mtime $file]
            set ir_dir [file dirname $file]
        }
    }
}
foreach net {VDD VSS} {
    if {![file readable $ir_dir/$net.voltage.csv]} {
        puts "FAIL clock_drop  no $ir_dir/$net.voltage.csv"
        exit 1
    }
}

# ======================================================================
# Clock cells
# ======================================================================
# Every clock gate, and every cell that drives a clock net but is not a
# register: the tree's buffers and inverters, and the SRAM clock buffers.
read_db $::env(HWS_ODB)
set block [ord::get_db_block]

set clock_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        dict set clock_cells [$inst getName] 1
        continue
    }
    if {[$master isSequential] || [$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}
if {![dict size $clock_cells]} {
    puts "FAIL clock_drop  no clock buffer or clock gate in $::env(HWS_ODB)"
    exit 1
}

# ======================================================================
# Drop at each clock cell, per rail
# ======================================================================
set worst {}
foreach net {VDD VSS} {
    set file [open $ir_dir/$net.voltage.csv]
    set header [split [string tolower [gets $file]] ,]
    set name_column  [lsearch -regexp $header {^\s*instance\s*$}]
    set volts_column [lsearch -regexp $header {^\s*voltage\s*$}]
    if {$name_column < 0 || $volts_column < 0} {
        close $file
        puts "FAIL clock_drop  header of $ir_dir/$net.voltage.csv not understood: [join $header ,]"
        exit 1
    }
    set drops {}
    set row 1
    while {[gets $file line] >= 0} {
        incr row
        set fields [split $line ,]
        set name  [string trim [lindex $fields $name_column]]
        set volts [string trim [lindex $fields $volts_column]]
        if {![string is double -strict $volts]} {
            close $file
            puts "FAIL clock_drop  row $row of $ir_dir/$net.voltage.csv not understood: $line"
            exit 1
        }
        if {![dict exists $clock_cells $name]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {![dict exists $drops $name] || $drop > [dict get $drops $name]} {
            dict set drops $name $drop
        }
    }
    close $file

    set missing [expr {[dict size $clock_cells] - [dict size $drops]}]
    if {$missing} {
        puts "FAIL clock_drop  $missing of [dict size $clock_cells] clock cells have no $net voltage in $ir_dir"
        exit 1
    }
    set rail_worst {-1 ""}
    dict for {name drop} $drops {
        if {$drop > [lindex $rail_worst 0]} {
            set rail_worst [list $drop $name]
        }
    }
    dict set worst $net $rail_worst
}

# ======================================================================
# Verdict
# ======================================================================
# The limit holds at the analysed power; drop is linear in current, so
# 1.6% there is 2% at 1.25 times the power.
set parts {}
set worst_pct 0.0
foreach net {VDD VSS} {
    lassign [dict get $worst $net] drop name
    set pct [expr {100.0 * $drop / $supply}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    lappend parts [format "%s %.2f%% (%.1f mV at %s)" $net $pct [expr {1000.0 * $drop}] $name]
}
set source $ir_dir
if {[file mtime $ir_dir/VDD.voltage.csv] < [file mtime $::env(HWS_ODB)]} {
    append source ", older than the database"
}
set ok [expr {$worst_pct <= $limit_pct}]
puts [format "%s clock_drop  worst clock-cell drop %.2f%% of %.2f V (%.2f%% at %.2fx power) over %d clock cells, limit %.1f%%: %s; from %s" \
          [expr {$ok ? "PASS" : "FAIL"}] $worst_pct $supply [expr {$scale_pct * $worst_pct}] $scale_pct \
          [dict size $clock_cells] $limit_pct [join $parts ", "] $source]
exit [expr {!$ok}]
