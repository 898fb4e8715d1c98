# ==============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

# ------------------------------------------------------------------------------
# SRAM read registers
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/tcl/read_registers.tcl
place_read_registers place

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

# repair_timing leaves chains of rebuffer cells on paths it then fails to
# mend (eight in a row on the worst intake path). They are removed and the
# repair is run again. remove_buffers with no name strips every buffer, so
# it is called only with names.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *rebuffer* [$inst getName]]} {
        lappend rebuffers [$inst getName]
    }
}
puts "detail_place.tcl: [llength $rebuffers] rebuffer cells removed"
if {[llength $rebuffers]} {
    remove_buffers {*}$rebuffers
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_design_area
source $::env(PROJECT_ROOT)/flow/tcl/report_timing.tcl

# Supply pins of the cells that repair added
global_connect

write_db $::env(STAGE_OUTPUT)
