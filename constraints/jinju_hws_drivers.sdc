# ----------------------------------------------------------------------
# jinju_hws_drivers.sdc  Input drivers of the block's ports
# ----------------------------------------------------------------------
# Kept apart from the common file because the block's timing views are
# written without a driving cell: the top's own drivers take its place.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
