# ----------------------------------------------------------------------
# picture.tcl  Placement picture and IR maps
# ----------------------------------------------------------------------
# Run in OpenROAD from the project root, with HWS_DEF and HWS_IR_DIR set.
# The drop figures come from ir_early.tcl; this run repeats the analysis
# only to draw the maps.

source flow/ir_setup.tcl

set ir_dir [file normalize $ir_dir]
gui::fit
set area [list 0 0 $die_w $die_h]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -width 800 $ir_dir/jinju_hws_placed.png

gui::set_display_controls "Heat Maps/IR Drop" visible true
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop ShowLegend 1
    save_image -area $area -width 800 $ir_dir/jinju_hws_ir_[string tolower $net].png
}
exit
