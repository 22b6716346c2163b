# ----------------------------------------------------------------------
# ir_early.tcl  Static IR drop of a placed or routed design
# ----------------------------------------------------------------------
# Run from the project root with HWS_DEF and HWS_IR_DIR set. The limit is
# 2.4% of the supply per rail at the measured power (3% at 1.25 times).

source flow/ir_setup.tcl

report_power > $ir_dir/power.rpt

set summary [open $ir_dir/ir_summary.txt w]
puts $summary "Static IR of [file tail $::env(HWS_DEF)], typical corner, 0.70 V, estimated activity"
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv

    # Worst drop over the instance pins of the net, and where it lies
    set file [open $ir_dir/$net.voltage.csv]
    gets $file
    set worst 0.0
    set place {}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? 0.70 - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [lrange $fields 0 end-1]
        }
    }
    close $file
    set percent [expr {100.0 * $worst / 0.70}]
    puts $summary [format "%s  worst drop %.2f mV (%.2f%% of 0.70 V, %.2f%% at 1.25x power) at %s  limit 2.4%%  %s" \
                       $net [expr {1000 * $worst}] $percent [expr {1.25 * $percent}] [join $place " "] \
                       [expr {$percent <= 2.4 ? "met" : "MISSED"}]]
}
# Power as the grid sees it: the report's total with the SRAMs' Liberty
# power replaced by 1.667 mW each (watts in the report's last column)
set total 0.0
set macro 0.0
set file [open $ir_dir/power.rpt]
while {[gets $file line] >= 0} {
    regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total
    regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> macro
}
close $file
set sram_power [expr {0.001667 * [llength $srams]}]
puts $summary [format "power %.1f mW, of it SRAMs %.1f mW (%d at 1.667 mW)" \
                   [expr {1000 * ($total - $macro + $sram_power)}] [expr {1000 * $sram_power}] [llength $srams]]
close $summary
