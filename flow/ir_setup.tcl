# ----------------------------------------------------------------------
# ir_setup.tcl  Placed design, typical power and bumps for IR
# ----------------------------------------------------------------------
# Sourced by ir_early.tcl and picture.tcl, from the project root, with
# HWS_DEF and HWS_IR_DIR set.

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
set ir_dir   $::env(HWS_IR_DIR)

# ======================================================================
# Views at the typical corner
# ======================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macros {
    read_lef $platform/lef/$master.lef
}
source flow/liberty.tcl
hws_read_liberty TT
read_def $::env(HWS_DEF)
read_sdc constraints/jinju_hws_func.sdc
source $platform/setRC.tcl
source flow/layer_rc.tcl
estimate_parasitics -placement

# ======================================================================
# Power
# ======================================================================
# Before the power virus exists, inputs switch every other cycle and the
# registers pass that on. Each SRAM counts as 1.667 mW, spread over its
# supply pins, in place of its Liberty power.
set_power_activity -input -activity 0.5
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.001667
        lappend srams [$inst getName]
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ======================================================================
# Bumps
# ======================================================================
# The block's own bump pattern (flow/bump_sources.tcl), one source a pad.
set bump_procs_only 1
source flow/bump_sources.tcl
set bumps [block_bumps]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? 0.70 : 0.0}]
    set file [open $ir_dir/$net.vsrc w]
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net eq $net} {
            puts $file [format "%.2f, %.2f, %.0f, %.2f" $x $y $bump_pad $volts]
        }
    }
    close $file
}
