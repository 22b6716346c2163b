# ----------------------------------------------------------------------
# scan_swap.tcl  Swap registers for scan flops after the floorplan
# ----------------------------------------------------------------------
# The platform's scan_replace fails on asap7, so the swap is done on the
# database. Each DFFHQN becomes the SDFH of the same size and Vt, keeps its
# name and its CLK, D and QN nets, and gets scan_en on SE. SI is tied to
# the flop's own QN until the chains are stitched after global placement.
# The reset synchronizers use DFFASRHQN, which has no scan twin, and stay.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set inst_name   [$inst getName]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan_swap: $swapped registers swapped for scan flops"
