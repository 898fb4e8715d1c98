# ==============================================================================
# floorplan.tcl : engine outline, rows and tracks
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

initialize_floorplan \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA) \
    -site      $::env(PLACE_SITE)
source $::env(PROJECT_ROOT)/flow/tcl/tracks.tcl

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/tcl/ties.tcl

remove_buffers
report_design_area

write_db $::env(STAGE_OUTPUT)
