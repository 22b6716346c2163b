# ----------------------------------------------------------------------
# clock_skew_register_on_root.tcl  Dispatch register clocked from the pin
# ----------------------------------------------------------------------
# Sourced by the clock skew check after it reads the database:
#   make own-clock-skew CHECK_CASE=tests/cases/clock_skew_register_on_root.tcl
# One dispatch output register leaves its leaf buffer and takes clk_core
# straight from the port net, a whole tree's latency early. Core skew and
# that port register's offset from the mean must both fail.
set block [ord::get_db_block]
set root  [[$block findBTerm clk_core] getNet]
$root setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match u_disp.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $root
        puts "clock_skew_register_on_root: [$inst getName] on [$root getName]"
        break
    }
}
