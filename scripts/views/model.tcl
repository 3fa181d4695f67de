# ======================================================================
# model.tcl  Liberty timing model of one corner
# ======================================================================

# One corner a session, so that no view takes another corner's delays
source [file dirname [info script]]/corners.tcl
read_corner_spefs

set corner $::env(VIEWS_CORNERS)
read_sdc $::env(VIEWS_OUT)/rse_func_model.sdc

write_timing_model -library_name rse_$corner -cell_name rse $::env(VIEWS_OUT)/rse_$corner.lib
