# ----------------------------------------------------------------------
# picture.tcl  Supply grid picture of the ECO layout
# ----------------------------------------------------------------------
# Run in OpenROAD from the project root, with HWS_DEF and HWS_PICTURE set.
# Only M5 to M7 and the cells are drawn: M8 and M9 would cover the straps
# that the ECO adds over the SRAMs.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(HWS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
gui::fit
gui::set_display_controls "*" visible false
foreach layer {M5 M6 M7 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 1600 $::env(HWS_PICTURE)
exit
