# ----------------------------------------------------------------------
# estimate_spef.tcl  Placement parasitics of a stage written as SPEF
# ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/liberty.tcl
hws_read_liberty SS
read_db $::env(HWS_ODB)

# Clock wires on M5 and up, as the tree was built
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(HWS_SPEF)
