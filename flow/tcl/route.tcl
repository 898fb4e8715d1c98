# ==============================================================================
# route.tcl : detailed routing, antenna repair and filler cells
# ==============================================================================

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_propagated_clock [all_clocks]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set stem       [file rootname [file tail $::env(STAGE_OUTPUT)]]

if {![grt::have_routes]} {
    error "route.tcl: the input has no global routes"
}

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Fillers go in before detailed routing, where they route clean. The kit's
# decap cells are left out of the filler list.
filler_placement $::env(FILLER_CELLS)
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_args [list -output_drc $report_dir/${stem}_drc.rpt \
                    -output_maze $report_dir/${stem}_maze.log \
                    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
write_db $report_dir/${stem}_first.odb

# Diodes for what the router's wires left over the antenna ratio, then
# another detailed route. The fillers make way for the diodes first.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "route.tcl: antenna round $round"
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
    filler_placement $::env(FILLER_CELLS)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/${stem}_antennas.rpt

if {![design_is_routed]} {
    error "route.tcl: design has unrouted nets"
}

write_db $::env(STAGE_OUTPUT)
