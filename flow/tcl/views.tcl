# ==============================================================================
# views.tcl : timing views of a routed level, one corner
# ==============================================================================

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)

read_spef $::env(VIEW_SPEF)

# Give clk the rising transition of the top's clock tree, the median over the
# four engine clk pins of the third top of release 2.0 rounded to 5 ps (0.053
# to 0.080 ns slow, 0.033 to 0.052 typ, 0.023 to 0.038 fast). At 0 ns the
# engine's first clock buffer reads up to 0.04 ns fast in every arc.
if {$name eq "ldpc_engine"} {
    set_input_transition [dict get {slow 0.060 typ 0.035 fast 0.025} $corner] [get_ports clk]
}
write_timing_model -library_name ${name}_$corner -cell_name $name \
    $::env(VIEW_DIR)/${name}_$corner.lib

# The top's abstract does not depend on the corner, so the typical session
# writes it. The engine's own comes from the routed metal instead.
if {$corner eq "typ" && $name eq "ldpc_pool"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}

# The setup and hold arcs with the SDC's derates, which write_timing_model
# leaves out, as tables over the pin's transition (derated_checks.tcl). This
# moves the input delays and transitions, so it comes last.
source $::env(PROJECT_ROOT)/flow/tcl/derated_checks.tcl
write_derated_checks $::env(VIEW_DIR)/${name}_$corner.lib
