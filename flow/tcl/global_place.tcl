# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

global_placement -density $::env(PLACE_DENSITY) {*}$::env(GPL_ARGS)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supply pins of the cells that repair added
global_connect

write_db $::env(STAGE_OUTPUT)
