# ----------------------------------------------------------------------
# feco_picture.tcl  Picture of the ECO's new and changed cells
# ----------------------------------------------------------------------
# Run in OpenROAD from the project root, with HWS_DEF and HWS_PICTURE
# set. HWS_NEW_CELLS and HWS_CHANGED_NETS each name one or more lists,
# one name a line. New cells are drawn in the first highlight colour,
# cells with a pin on a changed net in the second, and the changed nets'
# wiring in the third. New cells are a few pixels wide at this scale, so
# each also gets a label, up to label_limit of them. Cells and M2 to M7
# only: M8 and M9 would cover them.

set label_limit 40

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

proc read_names {paths} {
    set names {}
    foreach path $paths {
        set file [open $path]
        foreach name [split [read $file] \n] {
            if {[string trim $name] ne ""} {
                lappend names [string trim $name]
            }
        }
        close $file
    }
    return $names
}

# ======================================================================
# Highlights
# ======================================================================
set new_cells [read_names $::env(HWS_NEW_CELLS)]
set new {}
foreach name $new_cells {
    dict set new $name 1
}
set changed_cells {}
foreach name [read_names $::env(HWS_CHANGED_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    gui::highlight_net $name 2
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $new $inst_name]} {
            dict set changed_cells $inst_name 1
        }
    }
}
set labels 0
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    gui::highlight_inst $name 0
    if {[incr labels] <= $label_limit} {
        set box [$inst getBBox]
        add_label -position [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
            -anchor "bottom left" -color red -size 10 [lindex [split $name .] end]
    }
}
foreach name [dict keys $changed_cells] {
    gui::highlight_inst $name 1
}
puts "feco_picture: [llength $new_cells] new cells, [dict size $changed_cells] changed cells"

# ======================================================================
# Picture
# ======================================================================
gui::fit
gui::set_display_controls "*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 1600 $::env(HWS_PICTURE)
exit
