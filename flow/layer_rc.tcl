# ----------------------------------------------------------------------
# layer_rc.tcl  M8 and M9 resistance from the extraction rules
# ----------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops any drop
# analysis. Values per um from the rules' RESOVER tables (ohm/um).
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
