# ==============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_design_area
source $::env(PROJECT_ROOT)/flow/tcl/report_timing.tcl

write_db $::env(STAGE_OUTPUT)
