# ----------------------------------------------------------------------
# endpoint_timing.tcl  Endpoint slack of a stage database, by unit
# ----------------------------------------------------------------------
# Run from the project root with HWS_CORNER and HWS_OUT set, and HWS_ODB
# or HWS_DEF. With HWS_SPEF the parasitics are read, and without it they
# are estimated from the placement as the flow does. HWS_MODE_SDC names
# a mode's files, read from HWS_SDC_ROOT when that is set, so that
# another checkout's constraints source their own files. Without it the
# stage's own SDC is read, HWS_SDC or the file beside the database.
# Clocks are propagated once the tree is built and ideal before it;
# HWS_CLOCKS (ideal or propagated) overrides that. Slack is in ps.
#
# Every search frees the paths of the one before it, so each path is
# read into a record at once and only records are kept.

source flow/liberty.tcl

set corner  [string toupper $::env(HWS_CORNER)]
set out_dir $::env(HWS_OUT)
set near    50.0
set worst_count 20
file mkdir $out_dir

# ======================================================================
# Design, parasitics and constraints
# ======================================================================
hws_read_liberty $corner
if {[info exists ::env(HWS_DEF)]} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                 fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
        read_lef $lef_dir/$lef.lef
    }
    read_def $::env(HWS_DEF)
} else {
    read_db $::env(HWS_ODB)
}

# The tree is built once no register, clock gate or SRAM clock pin hangs
# on a clock port's own net.
proc tree_built {} {
    foreach name {clk_core clk_ring} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
                return 0
            }
        }
    }
    return 1
}
if {[info exists ::env(HWS_CLOCKS)]} {
    set clocks $::env(HWS_CLOCKS)
} else {
    set clocks [expr {[tree_built] ? "propagated" : "ideal"}]
}
if {$clocks ni {ideal propagated}} {
    error "endpoint_timing: HWS_CLOCKS is $clocks, not ideal or propagated"
}

if {[info exists ::env(HWS_SPEF)] && $::env(HWS_SPEF) ne ""} {
    read_spef $::env(HWS_SPEF)
    set parasitics "[file tail $::env(HWS_SPEF)]"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The budgets' reference register is picked from the clock arrivals as
# the files are read.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
if {[info exists ::env(HWS_MODE_SDC)]} {
    set sdc_files $::env(HWS_MODE_SDC)
} elseif {[info exists ::env(HWS_SDC)]} {
    set sdc_files [list $::env(HWS_SDC)]
} else {
    set sdc_files [list [file rootname $::env(HWS_ODB)].sdc]
}
set project_root [pwd]
if {[info exists ::env(HWS_SDC_ROOT)]} {
    cd $::env(HWS_SDC_ROOT)
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
cd $project_root
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Path records
# ======================================================================
set port_prefixes {disp_ cmpl_ m_axi_ db_ ring_ scan_ bist_ rst_ test_}

# First hierarchical name of the pin's instance, or the port's
# interface prefix. Cells that repair put at the top count as "top".
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        foreach prefix $::port_prefixes {
            if {[string match $prefix* $name]} {
                return [string trimright $prefix _]_*
            }
        }
        return $name
    }
    set instance [get_full_name [$pin instance]]
    set dot [string first . $instance]
    if {$dot < 0} {
        return top
    }
    string range $instance 0 [expr {$dot - 1}]
}

proc group_of {path start end} {
    if {[$path check_role] in {recovery removal}} {
        return async
    }
    if {[$path is_path_delay]} {
        if {[$start is_top_level_port] && [string match rst_* [get_full_name $start]]} {
            return reset
        }
        return crossing
    }
    if {[$path is_gated_clock]} {
        return clock_gate
    }
    set from_port [$start is_top_level_port]
    set to_port   [$end is_top_level_port]
    if {$from_port && $to_port} {
        return in2out
    }
    if {$from_port} {
        return in2reg
    }
    if {$to_port} {
        return reg2out
    }
    return reg2reg
}

proc fanout_of {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Start and end, slack, group, and one stage a pin: pin, cell, fanout at
# driver pins, incremental delay and arrival. A register's output pin is
# no start point of a search, so "from" names its instance.
proc path_record {path {with_stages 1}} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from_port [$start is_top_level_port]
    set record [dict create \
        slack      [get_property $path slack] \
        group      [group_of $path $start $end] \
        start      [get_full_name $start] \
        start_unit [unit_of $start] \
        end        [get_full_name $end] \
        end_unit   [unit_of $end] \
        from       [expr {$from_port ? [get_full_name $start] : [get_full_name [$start instance]]}] \
        from_port  $from_port \
        stages     {}]
    if {!$with_stages} {
        return $record
    }
    set previous ""
    set stages {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set incr [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        set port [$pin is_top_level_port]
        set cell [expr {$port ? "port" : [get_property [$pin instance] ref_name]}]
        set direction [get_property $pin direction]
        set driver [expr {$port ? $direction eq "input" : $direction eq "output"}]
        lappend stages [list [get_full_name $pin] $cell [expr {$driver ? [fanout_of $pin] : ""}] \
                            [format %.1f $incr] [format %.1f $arrival]]
    }
    dict set record stages $stages
    return $record
}

proc slack_text {record} {
    format %.1f [dict get $record slack]
}

proc write_record {channel label record} {
    puts $channel [join [list path $label [slack_text $record] [dict get $record group] \
                             [dict get $record start] [dict get $record start_unit] \
                             [dict get $record end] [dict get $record end_unit]] \t]
    foreach stage [dict get $record stages] {
        puts $channel [join [concat stage [list $label] $stage] \t]
    }
}

proc report_record {file label record delay} {
    if {[dict get $record from_port]} {
        set from [get_ports [dict get $record from]]
    } else {
        set from [get_cells [dict get $record from]]
    }
    set channel [open $file a]
    puts $channel "# $label"
    close $channel
    report_checks -path_delay $delay -from $from -to [get_pins_or_port [dict get $record end]] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
}

proc get_pins_or_port {name} {
    set port [get_ports -quiet $name]
    expr {[llength $port] ? $port : [get_pins $name]}
}

# One record an endpoint, worst first, from at most count paths a group
proc find_records {delay with_stages count args} {
    set records {}
    set seen {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack {*}$args] {
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end]} {
            continue
        }
        dict set seen $end 1
        lappend records [path_record $path $with_stages]
    }
    return $records
}

# ======================================================================
# Setup endpoints below the near margin
# ======================================================================
set setup_records [find_records max 0 1000000 -slack_max $near]

set failing 0
set channel [open $out_dir/endpoints.tsv w]
puts $channel [join {endpoint end_unit startpoint start_unit group slack} \t]
foreach record $setup_records {
    if {[dict get $record slack] < 0} {
        incr failing
    }
    puts $channel [join [list [dict get $record end] [dict get $record end_unit] [dict get $record start] \
                             [dict get $record start_unit] [dict get $record group] [slack_text $record]] \t]
}
close $channel

# ======================================================================
# Worst paths with their stages
# ======================================================================
# The worst ones overall, and the worst one into each register or port
# bus, so that every group's path can be read even where it misses the
# list.
set worst {}
set index 0
foreach record [lrange $setup_records 0 [expr {$worst_count - 1}]] {
    lappend worst worst_[incr index] [lindex [find_records max 1 1 -to [get_pins_or_port [dict get $record end]]] 0]
}

set bus_ends {}
foreach record $setup_records {
    regsub {[\[$].*$} [dict get $record end] {} bus
    if {![dict exists $bus_ends $bus]} {
        dict set bus_ends $bus [dict get $record end]
    }
}
set buses {}
dict for {bus end} $bus_ends {
    lappend buses bus_$bus [lindex [find_records max 1 1 -to [get_pins_or_port $end]] 0]
}

set channel [open $out_dir/paths.tsv w]
foreach {label record} [concat $worst $buses] {
    write_record $channel $label $record
}
close $channel

file delete $out_dir/paths.rpt
foreach {label record} [concat $worst $buses] {
    report_record $out_dir/paths.rpt $label $record max
}

# ======================================================================
# Ports by interface
# ======================================================================
set channel [open $out_dir/ports.tsv w]
puts $channel [join {interface direction ports slack port far_end below_0 below_near} \t]
foreach prefix $port_prefixes {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $prefix*]
        if {![llength $ports]} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set records [find_records max 0 1000000 $side $ports]
        if {![llength $records]} {
            puts $channel [join [list ${prefix}* $direction [llength $ports] none "" "" 0 0] \t]
            continue
        }
        set port_key [expr {$direction eq "input" ? "start" : "end"}]
        set far_key  [expr {$direction eq "input" ? "end" : "start"}]
        set below_zero 0
        set below_near 0
        foreach port $ports {
            set slack [get_property $port slack_max]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            if {$slack < 0} { incr below_zero }
            if {$slack < $near} { incr below_near }
        }
        set worst_record [lindex $records 0]
        puts $channel [join [list ${prefix}* $direction [llength $ports] [slack_text $worst_record] \
                                 [dict get $worst_record $port_key] [dict get $worst_record $far_key] \
                                 $below_zero $below_near] \t]
    }
}
close $channel

# ======================================================================
# Outputs gated by the core reset synchronizer
# ======================================================================
set sync_pins [get_pins -quiet u_rst_core_sync.second_stage*/Q*]
set gated {}
set channel [open $out_dir/reset_gated.tsv w]
if {[llength $sync_pins]} {
    set sync_pin [lindex $sync_pins 0]
    set sync_name [get_full_name $sync_pin]
    set sync_net [get_full_name [$sync_pin net]]
    set sync_fanout [fanout_of $sync_pin]
    set sync_instance [get_cells [get_full_name [$sync_pin instance]]]
    set sync_records [find_records max 0 1000000 -from $sync_instance]
    puts $channel [join [list sync $sync_name $sync_net $sync_fanout [llength $sync_records] \
                             [slack_text [lindex $sync_records 0]]] \t]
    set gated [find_records max 1 1000 -from $sync_instance -to [all_outputs]]
    foreach record $gated {
        set port [dict get $record end]
        set worst [lindex [find_records max 0 1 -to [get_ports $port]] 0]
        puts $channel [join [list output $port [slack_text $record] [slack_text $worst] [dict get $worst start]] \t]
        foreach stage [dict get $record stages] {
            puts $channel [join [concat stage [list $port] $stage] \t]
        }
    }
}
close $channel

file delete $out_dir/reset_gated.rpt
foreach record $gated {
    report_record $out_dir/reset_gated.rpt [dict get $record end] $record max
}

# ======================================================================
# Hold, and the summary
# ======================================================================
set hold_failing [llength [find_records min 0 1000000 -slack_max 0]]
set hold_worst   [find_records min 0 1]

# Worst setup path of each timing path group, by this script's groups
set group_worst {}
foreach record [find_records max 0 1] {
    set group [dict get $record group]
    if {![dict exists $group_worst $group]} {
        dict set group_worst $group $record
    }
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set channel [open $out_dir/summary.txt w]
puts $channel "corner           $corner"
puts $channel "mode_files       $sdc_files"
puts $channel "clocks           $clocks"
puts $channel "parasitics       $parasitics"
puts $channel "clk_core         [get_property [get_clocks clk_core] period]"
puts $channel [format "setup_wns        %.1f" $setup_wns]
puts $channel [format "setup_tns        %.1f" $setup_tns]
puts $channel "setup_below_0    $failing"
puts $channel "setup_below_near [llength $setup_records]"
puts $channel "near             $near"
puts $channel [format "hold_wns         %.1f" $hold_wns]
puts $channel [format "hold_tns         %.1f" $hold_tns]
puts $channel "hold_below_0     $hold_failing"
dict for {group record} $group_worst {
    puts $channel "group_worst      $group [slack_text $record] [dict get $record start] [dict get $record end]"
}
if {[llength $hold_worst]} {
    puts $channel "hold_worst       [dict get [lindex $hold_worst 0] start] [dict get [lindex $hold_worst 0] end]"
}
close $channel

file delete $out_dir/hold.rpt
foreach record [lrange $hold_worst 0 0] {
    report_record $out_dir/hold.rpt hold_worst $record min
}
puts "endpoint_timing: [llength $setup_records] setup endpoints below $near ps, $failing below 0, in $out_dir"
