# ----------------------------------------------------------------------
# check_floorplan_signals_on_m9.mk  Flow settings that must fail
# ----------------------------------------------------------------------
# Signals routed up to M9, where only the supply may run; check_floorplan
# must report routing_layers as FAIL with this file as HWS_FLOW_CONFIG.
export HWS_UTILIZATION   = 54
export HWS_ASPECT        = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
