# ----------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of jinju_hws at the slow corner
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..   (from the project root)
# HWS_SYNTH_TOP names a unit to synthesize alone; the netlist is OUT_DIR/TOP.v.

lassign $argv out_dir sdc_file threads
set top [expr {[info exists ::env(HWS_SYNTH_TOP)] ? $::env(HWS_SYNTH_TOP) : "jinju_hws"}]
set sources  [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# ======================================================================
# Libraries
# ======================================================================
# LVT comes first and sets the units; SLVT is there for the paths that
# need it. The four SRAM views come last.
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach master $macros {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macros {
    read_lef $platform/lef/$master.lef
}

# ======================================================================
# Cells
# ======================================================================
# The platform's bars on thin cells and scan flops stay, so that layout
# repair picks from the same set. DFFHQx4 and DFFLQx4 have no scan twin,
# and every register must be swapped for SDFH after the floorplan.
# Registers and latches stay LVT. Clock gates are instantiated by the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_SL DHL*_SL DLL*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ======================================================================
# Registers
# ======================================================================
# Registers keep their names and polarity, so that the sign-off RTL check
# can pair them and each scan flop holds the value the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ======================================================================
# Design and constraints
# ======================================================================
set_thread_count $threads
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ======================================================================
# Build
# ======================================================================
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
report_cell_usage  > $out_dir/cell_usage.txt
report_results     > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
