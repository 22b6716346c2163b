# ----------------------------------------------------------------------
# write_netlist.tcl  Placed database to a Verilog netlist
# ----------------------------------------------------------------------
read_db $::env(HWS_ODB)
write_verilog $::env(HWS_VERILOG)
