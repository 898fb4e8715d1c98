# ==============================================================================
# grt.tcl : global routing, repair on its parasitics, antenna diodes
# ==============================================================================

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set stem       [file rootname [file tail $::env(STAGE_OUTPUT)]]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $report_dir/${stem}_congestion.rpt \
    -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
puts "grt.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

# The SRAMs' data outputs allow 64 fF. Global-route parasitics read their
# loads low (64 fF where extraction read 89 and sign-off 99.5), so the limits
# are taken 40% lower here. The slew limits are taken GRT_SLEW_MARGIN percent
# lower (the top's reorder SRAM inputs read 0.640 ns at sign-off against the
# SRAM's 0.595 after the flow had left them under it).
repair_design -cap_margin 40 -slew_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/${stem}_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/${stem}_congestion_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "grt.tcl: after repair"
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach clock [get_clocks *] {
    report_checks -path_delay max -path_group [get_full_name $clock] -group_path_count 10 \
        -endpoint_path_count 1 -format end
    report_checks -path_delay max -path_group [get_full_name $clock] -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -path_group [get_full_name $clock] -group_path_count 10 \
        -endpoint_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_guides $report_dir/${stem}.guide
write_db $::env(STAGE_OUTPUT)
