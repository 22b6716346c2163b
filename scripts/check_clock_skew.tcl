# ----------------------------------------------------------------------
# check_clock_skew.tcl  Clock arrival spread at the registers
# ----------------------------------------------------------------------
# Run in the layout tool from the project root with HWS_ODB and HWS_SPEF
# set. The script times each corner in a session of its own, started
# from this one, because a session keeps the libraries it has read.

set core_limit 80.0
set port_limit 30.0
set corners    {ss ff}

# Data ports with a budget against the mean clock arrival
set port_patterns {db_* m_axi_* disp_* cmpl_* bist_done bist_fail ring_*}

# ======================================================================
# Both corners, one line
# ======================================================================
if {![info exists ::env(HWS_CORNER)]} {
    set results {}
    set errors {}
    foreach corner $corners {
        set ::env(HWS_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_init -threads [ord::thread_count] \
                               -exit [info script] 2>@1} output]
        set found [regexp -line {^corner \S+ core_skew (\S+) core_register (\S+) port_offset (\S+) port_register (\S+) registers (\d+) port_registers (\d+)$} \
                       $output -> core_skew core_register port_offset port_register registers port_registers]
        if {$status || !$found} {
            set tail [join [lrange [split [string trim $output] "\n"] end-2 end] " / "]
            lappend errors "$corner session ended without a result ($tail)"
            continue
        }
        dict set results $corner [list $core_skew $core_register $port_offset $port_register $registers $port_registers]
    }
    unset ::env(HWS_CORNER)

    if {[llength $errors]} {
        puts "FAIL clock_skew  [join $errors {; }]"
        exit 1
    }
    set worst_core {0 "" ""}
    set worst_port {0 "" ""}
    dict for {corner values} $results {
        lassign $values core_skew core_register port_offset port_register registers port_registers
        if {$core_skew >= [lindex $worst_core 0]} {
            set worst_core [list $core_skew $corner $registers]
        }
        if {$port_offset >= [lindex $worst_port 0]} {
            set worst_port [list $port_offset $corner $port_register $port_registers]
        }
    }
    lassign $worst_core core_skew core_corner registers
    lassign $worst_port port_offset port_corner port_register port_registers
    set ok [expr {$core_skew <= $core_limit && $port_offset <= $port_limit}]
    puts [format "%s clock_skew  worst core skew %.1f ps (%s, %d registers), limit %.0f; port registers within %.1f ps of the mean (%s, %d registers, worst %s), limit %.0f" \
              [expr {$ok ? "PASS" : "FAIL"}] $core_skew $core_corner $registers $core_limit \
              $port_offset $port_corner $port_registers $port_register $port_limit]
    exit [expr {!$ok}]
}

# ======================================================================
# One corner
# ======================================================================
set corner  $::env(HWS_CORNER)
set process [dict get {ss SS ff FF} $corner]
source flow/liberty.tcl
hws_read_liberty $process

read_db $::env(HWS_ODB)
set block [ord::get_db_block]
if {[info exists ::env(HWS_CASE)]} {
    source $::env(HWS_CASE)
}

set ::clock_tree_built 1
read_sdc constraints/jinju_hws_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HWS_SPEF)

# ======================================================================
# Arrival at every register
# ======================================================================
# Rising-edge flops only: the SRAMs and clock gates are no sinks of the
# register tree, and the lockup latches are transparent while the clock
# is low. A register's arrival is taken midway between its early and late
# arrival, so that the 5% derates of the constraints cancel.
set arrival {}
set domain  {}
foreach clock {clk_core clk_ring} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        dict set arrival $name [expr {($early + $late) / 2.0}]
        dict set domain $name $clock
    }
}

set sums {}
set counts {}
set lowest {}
set highest {}
dict for {name time} $arrival {
    set clock [dict get $domain $name]
    dict incr counts $clock
    if {![dict exists $sums $clock]} {
        dict set sums $clock 0.0
        dict set lowest $clock [list $time $name]
        dict set highest $clock [list $time $name]
    }
    dict set sums $clock [expr {[dict get $sums $clock] + $time}]
    if {$time < [lindex [dict get $lowest $clock] 0]} {
        dict set lowest $clock [list $time $name]
    }
    if {$time > [lindex [dict get $highest $clock] 0]} {
        dict set highest $clock [list $time $name]
    }
}
if {![dict exists $counts clk_core]} {
    puts "check_clock_skew: no clk_core register found"
    exit 1
}
set core_skew [expr {[lindex [dict get $highest clk_core] 0] - [lindex [dict get $lowest clk_core] 0]}]
set core_register [lindex [dict get $highest clk_core] 1]

# ======================================================================
# Registers on port paths
# ======================================================================
set inputs  [get_ports -quiet -filter "direction == input"  $port_patterns]
set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
set cells   [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                    [get_fanin -to $outputs -startpoints_only -only_cells]]
set port_registers {}
foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $arrival $name]} {
        dict set port_registers $name 1
    }
}
set port_offset 0.0
set port_register none
foreach name [dict keys $port_registers] {
    set clock [dict get $domain $name]
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set offset [expr {abs([dict get $arrival $name] - $mean)}]
    if {$offset >= $port_offset} {
        set port_offset $offset
        set port_register $name
    }
}

foreach clock [dict keys $counts] {
    puts [format "check_clock_skew: %s %s  %d registers, arrival %.1f to %.1f ps, mean %.1f ps" \
              $corner $clock [dict get $counts $clock] [lindex [dict get $lowest $clock] 0] \
              [lindex [dict get $highest $clock] 0] [expr {[dict get $sums $clock] / [dict get $counts $clock]}]]
}
puts [format "corner %s core_skew %.2f core_register %s port_offset %.2f port_register %s registers %d port_registers %d" \
          $corner $core_skew [string map {" " _} $core_register] $port_offset \
          [string map {" " _} $port_register] [dict get $counts clk_core] [dict size $port_registers]]
exit 0
