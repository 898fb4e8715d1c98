# ==============================================================================
# views.tcl : timing views of a routed level, one corner
# ==============================================================================

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)

read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${name}_$corner -cell_name $name \
    $::env(VIEW_DIR)/${name}_$corner.lib

# The top's abstract does not depend on the corner, so the typical session
# writes it. The engine's own comes from the routed metal instead.
if {$corner eq "typ" && $name eq "ldpc_pool"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}

# The setup and hold arcs with the SDC's derates, which write_timing_model
# leaves out (derated_checks.tcl). This moves the input delays, so it comes
# last.
source $::env(PROJECT_ROOT)/flow/tcl/derated_checks.tcl
write_derated_checks $::env(VIEW_DIR)/${name}_$corner.lib
