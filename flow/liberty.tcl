# ----------------------------------------------------------------------
# liberty.tcl  Cell and SRAM Liberty of one corner
# ----------------------------------------------------------------------

# $corner is SS, TT or FF. The SRAMs have a typical view only, which
# serves at every corner.
proc hws_read_liberty {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $lib_dir/$master.lib
    }
}

# The routed block at one corner with one mode's constraint files. The
# files pick the budgets' reference register from the clock arrivals as
# they are read, so the parasitics come first.
proc hws_read_mode {corner} {
    hws_read_liberty $corner
    read_db $::env(HWS_ODB)
    read_spef $::env(HWS_SPEF)
    set ::clock_tree_built 1
    if {![llength $::env(HWS_MODE_SDC)]} {
        error "no constraint files for the mode"
    }
    foreach sdc $::env(HWS_MODE_SDC) {
        read_sdc $sdc
    }
}
