# ----------------------------------------------------------------------
# views_netlist.tcl  Final netlist without physical-only cells
# ----------------------------------------------------------------------

read_db $::env(HWS_ODB)

# Taps, fillers and decaps carry no logic and have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HWS_VERILOG)
